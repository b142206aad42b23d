# Bobbinet-RGA

Bobbinet-RGA is the range-angle grid accumulator of a 4D imaging radar SoC. Each
frame it takes a range-azimuth log-power map from the beamforming DSP on a
512-bit AXI4-Stream, warps it by the ego-motion pose into a 256-cell-wide
Cartesian grid of 0.5 m cells, resamples it bilinearly and averages it in the
log domain, G += (P - G) / 2^k. The grid is read back on a 128-bit AXI4-Stream.
The block targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): a top level and six
hardened grid slices (SLICES = 6, a grid of 256 x 192 cells), each with four
window banks and four grid banks, 48 macros in all.

![routed slice](runs/slice_routed.png)

The routed grid slice (run slice-route-7): grid banks against the far edge,
window banks by the beat input registers, cells and fill in light blue.

The block is not signed off. The slice of the current commit (slice-route-7:
the kit's hold buffers for hold repair, M5 power straps at 1.35 um) reads
SIGNOFF PASS in a full recorded `signoff run`: setup +14.7 ps, hold +12.3 ps,
IR drop 0.16% on VDD and 0.20% on VSS. The top of record (top-route-5) was
built by `make signoff` at commit e723589 on the previous slice,
slice-route-6, and reads SIGNOFF OPEN in a full recorded run: 28 checks pass (setup +24.7 ps, hold +12.4 ps, IR 1.29%, DRC, LVS, gatesim), open only on `levels`, since slice-route-6's own run is OPEN. The top has not been built on
slice-route-7: `make signoff` at the current commit builds it again from its
floorplan (about four hours, and about 80 minutes of `signoff`).

Our own checks on the pair top-route-5 and slice-route-6 fail flat setup
across the hierarchy (-134.8 ps at SS), flat skew at SS (109.0 ps against 100 ps)
and IR at clock cells on VDD (11.50 mV against 11.2 mV). The flat setup
miss comes from the beat bus: each bit is one net from the west strip to the
same pin of all six slices, its transition at the far column's pins is 1.13 ns,
and the slice's timing view, whose input pins carry no transition limit,
times that optimistically (top-route-5's record). `signoff/pending` lists
every miss with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 1,000 ps | slice: setup +14.7 ps in signoff (slice-route-7); top: +24.7 ps in signoff with slice-route-6's views (top-route-5); flat -134.8 ps (top `beat_data` registers to slice 5, top-route-5 with slice-route-6) | slice-route-7, top-route-5 |
| hold at FF | 0 | slice: +12.3 ps in signoff (slice-route-7); top: +12.4 ps in signoff; flat +11.1 ps | slice-route-7, top-route-5 |
| frame length | at most 8,300 cycles | 8,192 cycles (`FIGURE frame_cycles`) at SLICES = 6 | bench run workload |
| cells | about 240,000 in all | slice 41,834 (slice-route-7), top 29,409 (top-route-5); 288,483 in all on slice-route-6 (fill and taps aside) | `make targets`, top-route-5 |
| SLVT share | at most 32% | slice 12.0% (slice-route-7), 11.6% (slice-route-6); top 2.6%; 10.7% of all cells with slice-route-6 | `make targets`, top-route-5 |
| slice utilization | 54% at RTL freeze | 57.6% routed (slice-route-7), 57.7% (slice-route-6) | `make targets` |
| top channels | at most 12 um | 10.01 um at the widest | `make targets`, top-route-5 |
| insertion delay, skew | 600 ps, 100 ps flat | insertion 586.1 ps at SS (passes); skew 109.0 ps at SS (fails), 78.4 ps at FF | `make flat-timing`, top-route-5 with slice-route-6 |
| IR drop at virus power | 1.3% top, 0.3% slice | slice 0.16% VDD, 0.20% VSS (slice-route-7); top 1.29% VDD, 1.17% VSS (top-route-5) | slice-route-7, top-route-5 |
| IR at clock cells, summed over the levels | 1.6% (11.2 mV) on each supply net | VDD 11.50 mV (1.64%) at a slice's macro clock buffer, 9.07 mV of it from the top (fails); VSS 10.48 mV (passes). With slice-route-7's drop in place of slice-route-6's (a pair that was not built): VDD 10.17 mV, VSS 9.61 mV | `make clock-ir`, top-route-5 with slice-route-6 |
| virus power | | slice 70.6 mW (slice-route-7; SRAMs at their estimate); top 440.2 mW in all, each slice counted at 70.78 mW (slice-route-6) | slice-route-7, top-route-5 |
| memory BIST through the TAP | every macro | passes on all 48 in RTL and in final-netlist simulation of both levels | bench runs mbist, mbist_stuck |

## Verification

All twelve bench runs pass at both levels. In the slice's full `signoff run`
(slice-route-7) and the top's (top-route-5) every run also passes on the
synthesized and the final netlist from three random starts and from all ones,
memory BIST through the TAP among them. At the slice level coverage is 99.8% of
lines and 99.6% of branches, and the benches catch 26 of 30 mutants and 15 of 20
in control logic (slice-route-7); the top's run (top-route-5) passes the same
bars and its gate-level runs. The model's 35 tests pass.

## RTL freeze

The RTL is frozen at commit 537a4f4. The last changes were the ingress fix of
design review R23, found by a failing test (7e9fa70), and the tile-seed pipeline,
which missed the clock by 304 ps after global placement (537a4f4). The slice's
RTL has not changed since 8b31ea2.

| level | cell area | macro area | utilization | run |
|---|---|---|---|---|
| slice | 5,466 um^2 routed, fill excluded | 6,742 um^2 | 57.9% of a 145.80 um core | slice-route-2 (slice-route-3: 5,465.8 um^2) |
| top | 4,328 um^2 routed (29,446 cells), fill excluded | 6 slices, 131,353 um^2 | 67% of the core with the slices | top-route-1 |

At 54% the slice's routed cells and macros need 22,607 um^2 of core, a square of
150.4 um, which is 151.20 um on the 1.08 um grid, against the 145.80 um used now.

## Checks beside signoff

`make signoff` runs our own checks after `signoff` at both levels: scan shift
through every chain of the final netlists, a four-state reset run in Icarus, flat
timing with insertion delay and skew across the hierarchy, IR drop at the clock
cells summed over the levels, and the SLVT, utilization and channel targets. They
are described in the verification notes. `signoff` has served every check so far,
so no pending row starts with 'tool:'.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `model/` | bit-exact Python reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macros' behavioural models |
| `tests/` | generated cases (`tests/cases/`) and the model's tests |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings by stage |
| `signoff/` | sign-off configuration, the specification's limits, the open items |
| `checks/` | our own checks beside signoff |
| `runs/` | run table and run records |

## Tools

The flow needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, KLayout,
Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

## Test command

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at both
levels, the slice through detailed placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supplies, and the
floorplan and scan targets), and `signoff run --early` on the placed slice and the
synthesized top. `.ci/run` installs what it needs and calls it.

## Open items

Every miss of `signoff` stands in `signoff/pending` with its figure. Beyond those:

- Flat setup (-134.8 ps) and the slices' pins: each `beat_data` bit is one
  top net to the same pin of all six slices (133 fF behind a BUFx8 in
  top-route-5), and its transition at the far column's pins is 1.13 ns. The
  slice's timing view has no transition limit on its input pins, so neither
  the top's repair, the ECO's slew fix nor signoff's `electrical` check sees
  it, and the view's setup arc at that transition is far more optimistic than
  the slice's own input buffer and hold buffer behind the pin (577 ps in flat
  timing). The top's signoff passes setup (+24.7 ps) on the views. A
  transition limit on the slices' input pins in the top's constraints, and a
  repair of the beat bus as a buffered tree, are the next steps; neither was
  made.
- Flat skew at SS (109.0 ps) and the clock-cell IR on VDD (11.50 mV) fail on
  the built pair top-route-5 and slice-route-6. In that top, the trunk trim
  moved no late leaf, and the top's own registers spread from 477.0 ps to
  570.8 ps (`mbist_fail_bits[32]` to `[47]` the latest); slice-route-6's
  useful-skew registers widen the slice's spread to 65 ps. The clock-cell IR
  would pass with slice-route-7's drop (10.17 mV), which has not been
  measured on a built pair.
- The top of record was built on slice-route-6, the slice of commit e723589;
  the current commit's slice is slice-route-7. `make signoff` at the current
  commit was not run in one piece: it would keep the slice (its stages are
  slice-route-7's, built with the current scripts) and build the top again.
- The trunk's band is held by soft placement blockages and its buffers have no
  straps of their own (hard blockages take the rows away, and the legality
  check then finds the taps and the trunk outside any row).
- No lockup latches were added. Each chain stays inside one level's tree, and
  shift-mode hold is repaired by the flow and checked by `signoff` at every corner.
- The bench checks one readout beat a cycle only on readouts with no updates
  running, so it does not guard design review R22.
- SLICES = 6 was set from the measured counts. With three columns the die comes
  out about 1.7 to 1, not the 2.2 to 1 of the eight-slice plan.
