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

The routed grid slice (run slice-route-6): grid banks against the far edge,
window banks by the beat input registers, cells and fill in light blue.

The block is not signed off. Both levels are routed to GDS and have had a full
`signoff run`. The top (top-route-4, on slice-route-4's views) meets setup
(+3.8 ps), hold, slew, clocks and now IR drop (1.295% against 1.3%) in
`signoff` (SIGNOFF OPEN, recorded); it stays open only on `levels`, because the slice's run is OPEN.
The slice's latest (slice-route-6) reads OPEN on setup (-8.1 ps on three
beat-bus input endpoints) and IR drop (0.348%). Our own checks still fail
flat setup across the hierarchy (-33.5 ps, the beat bus into slice 5) and the
IR at clock cells summed over the levels (11.50 mV on VDD against 11.2 mV). The top was built on
slice-route-4, not on slice-route-6: `make` at the current commit would build
the top again on slice-route-6's views, which has not been run.
`signoff/pending` lists every miss with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 1,000 ps | slice: setup -8.1 ps on 3 endpoints in signoff (slice-route-6); top: +3.8 ps in signoff with the slices' views; flat -33.5 ps (top `beat_data` registers to slice 5) | slice-route-6, top-route-4 |
| hold at FF | 0 | slice: +11.7 ps in signoff (slice-route-6); top: +8.9 ps in signoff; flat +1.8 ps | slice-route-6, top-route-4 |
| frame length | at most 8,300 cycles | 8,192 cycles (`FIGURE frame_cycles`) at SLICES = 6 | bench run workload |
| cells | about 240,000 in all | slice 43,179 (slice-route-6), top 29,386 (top-route-4); 287,716 in all on slice-route-4 (fill and taps aside) | `make targets`, top-route-4 |
| SLVT share | at most 32% | slice 11.1% (slice-route-4), 11.6% (slice-route-6); top 4.0%; 10.4% of all cells | `make targets`, top-route-4 |
| slice utilization | 54% at RTL freeze | 57.7% routed (`make targets`) | slice-route-4 |
| top channels | at most 12 um | 10.01 um at the widest | `make targets`, top-route-4 |
| insertion delay, skew | 600 ps, 100 ps flat | insertion 567.6 ps at SS; skew 55.8 ps at SS, 68.5 ps at FF (all pass) | `make flat-timing`, top-route-4 |
| IR drop at virus power | 1.3% top, 0.3% slice | slice 0.348% VDD, 0.323% VSS (fail; slice-route-4 and -6); top 1.295% (pass) | slice-route-6, top-route-4 |
| IR at clock cells, summed over the levels | 1.6% (11.2 mV) on each supply net | VDD 11.50 mV (1.64%) at a slice's macro clock buffer, 9.06 mV of it from the top (fails); VSS 10.48 mV (passes) | `make clock-ir`, top-route-4 |
| virus power | | slice 70.8 mW (slice-route-6; 52.5 mW of it the SRAMs' estimate); top 439.9 mW in all | slice-route-6, top-route-4 |
| memory BIST through the TAP | every macro | passes on all 48 in RTL and in final-netlist simulation of both levels | bench runs mbist, mbist_stuck |

## Verification

All twelve bench runs pass at both levels. In the slice's full `signoff run`
(slice-route-6) and the top's (top-route-4) every run also passes on the
synthesized and the final netlist from three random starts and from all ones,
memory BIST through the TAP among them. At the slice level coverage is 99.8% of lines and 99.6% of branches, and the
benches catch 26 of 30 mutants and 15 of 20 in control logic (slice-route-4);
the top's run (top-route-4) passes the same bars and its gate-level runs. The model's 35 tests
pass.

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

- Flat timing fails on setup (-33.5 ps): the top's `beat_data` registers to
  the far column's slice, through the slice's input paths, which carry hold
  buffers from the slice's clock-tree stage. Insertion, skew and FF hold pass
  (run record top-route-4). The top's own signoff, which times the slices from
  their views, passes setup.
- The slice misses setup by 8.1 ps on the same beat-bus input paths. The ECO
  now times the nets it changes (they had no parasitics), routes only those
  nets again, gives late-captured registers a clock buffer (useful skew) and
  runs two rounds; the slice went from -8.4 ps (slice-route-4) to -8.1 ps, the
  top from -27.2 ps on its outputs to a pass (runs slice-route-5, slice-route-6,
  top-route-4). The flow's figure and signoff's still differ by 4 ps at the
  slice.
- The slice's drop (0.348%) peaks at the row ends above the window banks,
  where macro current and cell current share the M5 straps between M6
  crossings 5.4 um apart (largest via currents 0.45 mA, run record
  slice-route-6). A denser M6 over the banks needs a new floorplan of both
  levels; it was not made. The summed drop at the slices' SRAM clock buffers
  (21.97 mV) is mostly the top's (17.27 mV), although the top passes its own
  1.3%.
- Records name the commits that built them: top-route-4's two ECO rounds ran
  at 3029ca6 and ef0fe69 on top-route-3's routed database, and slice-route-6
  at 47ae3ad on slice-route-4's. `make signoff` from a clean checkout of the
  current commit was not run in one piece this session. The slice's stages up
  to the route are unchanged since slice-route-4 (their stamps matched), and
  its ECO is slice-route-6's; the top would be built again from its
  floorplan on slice-route-6's views, which has not been run.
- The trunk's band is held by soft placement blockages and its buffers have no
  straps of their own (hard blockages take the rows away, and the legality
  check then finds the taps and the trunk outside any row).
- No lockup latches were added. Each chain stays inside one level's tree, and
  shift-mode hold is repaired by the flow and checked by `signoff` at every corner.
- The bench checks one readout beat a cycle only on readouts with no updates
  running, so it does not guard design review R22.
- SLICES = 6 was set from the measured counts. With three columns the die comes
  out about 1.7 to 1, not the 2.2 to 1 of the eight-slice plan.
