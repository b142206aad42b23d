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

The routed grid slice (run slice-route-8): grid banks against the far edge,
window banks by the beat input registers, cells and fill in light blue.

The block is not signed off. `make signoff SIGNOFF_FLAGS=--record` at commit
eed3b42 rebuilt both levels from an empty build folder (runs slice-route-8
and top-route-7). The slice reads SIGNOFF PASS in its full recorded
`signoff run`: setup +13.6 ps, hold +12.3 ps, IR drop 0.16% on VDD and 0.20%
on VSS, and our scan flush and four-state reset run pass on it. The top of
that run (top-route-7) was built to its GDS: after its two ECO rounds one bit
of the beat bus, `beat_data[449]` to slices 5 and 2, misses setup by 28.3 ps
in the flow's extraction (every other endpoint +8.5 ps or more), hold +11.8
ps. Our scan flush through its 28 chains and the targets pass on it. Its full
`signoff run --record` (twelve jobs) reads SIGNOFF FAIL: 27 checks pass
(hold +12.3 ps, IR 1.29% on VDD and 1.17% on VSS, DRC, LVS, gatesim, bench,
coverage, mutants, levels), slack is open on that bit (-28.3 ps at SS,
listed in `signoff/pending`) and `electrical` fails on one slice input,
`g_slice[4].u_slice/beat_data[11]`, at 102.4 ps of slew against the view's
100 ps (listed after the run). Our flat timing across the hierarchy passes insertion
(582.9 ps) and skew (76.8 ps at SS, 67.4 ps at FF) and fails setup (-22.2 ps
at SS, the same bit) and hold at FF (-11.6 ps on the ingress ports); the IR
drop at the clock cells summed over the levels passes (10.14 mV on VDD,
9.58 mV on VSS, limit 11.2 mV).

The top of the previous record, top-route-5 (commit e723589, on slice-route-6),
read SIGNOFF OPEN, open only on `levels`, and our own checks on it failed flat
setup across the hierarchy (-134.8 ps at SS: the beat bus reached the far
column's pins with 1.13 ns of transition, which the slice's views, then
without a transition limit on their inputs, timed optimistically), flat skew
at SS (109.0 ps against 100 ps) and IR at the clock cells on VDD (11.50 mV
against 11.2 mV). The views now time the inputs at 100 ps and carry that
limit (3ec4e54), and a far leaf of the top's tree gets its own driver
(e49d6a5). `signoff/pending` lists every miss with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 1,000 ps | slice: setup +13.6 ps in signoff (slice-route-8); top: -28.3 ps in signoff (`beat_data[449]` to slice 5, top-route-7); flat -22.2 ps (same path, top-route-7 with slice-route-8) | slice-route-8, top-route-7 |
| hold at FF | 0 | slice: +12.3 ps in signoff (slice-route-8); top: +12.3 ps in signoff (top-route-7); flat -11.6 ps at FF on the ingress ports (top-route-7 with slice-route-8) | slice-route-8, top-route-7 |
| frame length | at most 8,300 cycles | 8,192 cycles (`FIGURE frame_cycles`) at SLICES = 6 | bench run workload |
| cells | about 240,000 in all | slice 41,832 (slice-route-8), top 30,328 (top-route-7); 281,320 in all (fill and taps aside) | `make targets`, top-route-7 |
| SLVT share | at most 32% | slice 12.0%, top 2.7%, 11.0% of all cells | `make targets`, top-route-7 with slice-route-8 |
| slice utilization | 54% at RTL freeze | 57.6% routed (slice-route-8) | `make targets` |
| top channels | at most 12 um | 10.01 um at the widest | `make targets`, top-route-7 |
| insertion delay, skew | 600 ps, 100 ps flat | insertion 582.9 ps at SS, skew 76.8 ps at SS and 67.4 ps at FF (all pass; top-route-5 with slice-route-6 read 109.0 ps at SS) | `make flat-timing`, top-route-7 with slice-route-8 |
| IR drop at virus power | 1.3% top, 0.3% slice | slice 0.16% VDD, 0.20% VSS (slice-route-8); top 1.29% VDD, 1.17% VSS (top-route-7) | slice-route-8, top-route-7 |
| IR at clock cells, summed over the levels | 1.6% (11.2 mV) on each supply net | VDD 10.14 mV at `g_slice[4].u_slice/clkbuf_macro_7`, 9.03 mV of it from the top; VSS 9.58 mV (both pass; top-route-5 with slice-route-6 read 11.50 mV on VDD) | `make clock-ir`, top-route-7 with slice-route-8 |
| virus power | | slice 70.6 mW (slice-route-8; SRAMs at their estimate); top 438.7 mW in all (top-route-7) | slice-route-8, top-route-7 |
| memory BIST through the TAP | every macro | passes on all 48 in RTL and in final-netlist simulation of both levels | bench runs mbist, mbist_stuck |

## Verification

All twelve bench runs pass at both levels. In the slice's full `signoff run`
(slice-route-8) and the top's (top-route-7) every run also passes on the
synthesized and the final netlist from three random starts and from all ones,
memory BIST through the TAP among them. At the slice level coverage is 99.8% of
lines and 99.6% of branches, and the benches catch 26 of 30 mutants and 15 of 20
in control logic (slice-route-8); the top's run (top-route-7) passes the same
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

- The beat bus. Each `beat_data` bit is one top net from the west strip to
  the same pin of all six slices. In top-route-5 its transition at the far
  column's pins was 1.13 ns, which the slice's views of then (no transition
  limit on their inputs) timed optimistically, and flat setup read -134.8
  ps. The views now time those inputs at 100 ps and carry that limit
  (3ec4e54), so the top's repair buffers the bus. In top-route-7 one bit,
  `beat_data[449]`, misses setup to slices 5 and 2 (-28.3 ps in signoff,
  -22.2 ps flat): each ECO round's setup repair read the path as met (+30.1
  ps) with its estimated parasitics, and the extraction after the route read
  it worse by about 65 ps and 58 ps. That difference was not traced to a
  cause. One slice input, `g_slice[4].u_slice/beat_data[11]`, sees 102.4 ps of
  slew against the view's 100 ps (`electrical`). A repair of the beat bus as a
  buffered tree is the next step; it was not made.
- Flat hold at FF fails on the ingress ports (-11.6 ps, `s_axis_tdata[337]`
  to `ingress_data[337]_reg`, top-route-7): in the flat session the ports'
  input budget is taken at the mean clock arrival over the registers of both
  levels (309.1 ps at FF), while the top's ingress registers are clocked at
  387.0 ps. The top's own signoff, timed on the slice's views, passes hold.
  No fix was made.
- `make signoff` from an empty build folder (top-route-7) took 1 hour 37
  minutes for the slice to its GDS and views, 17 minutes for the slice's
  `signoff run` beside the top's flow, about 4 hours 30 minutes for the
  top's stages at 12 threads, most of it in the two ECO rounds, whose routes
  stopped on pins without access (DRT-1231) and started again with more
  wires cleared (116 and 93 minutes), and 64 minutes for the top's
  `signoff run` at twelve jobs. Our own checks were run beside it by hand in
  the same build folder (`make targets scan-flush-top flat-timing clock-ir`,
  and `scan-flush-slice reset-x` after the slice).
- The trunk's band is held by soft placement blockages and its buffers have no
  straps of their own (hard blockages take the rows away, and the legality
  check then finds the taps and the trunk outside any row).
- No lockup latches were added. Each chain stays inside one level's tree, and
  shift-mode hold is repaired by the flow and checked by `signoff` at every corner.
- The bench checks one readout beat a cycle only on readouts with no updates
  running, so it does not guard design review R22.
- SLICES = 6 was set from the measured counts. With three columns the die comes
  out about 1.7 to 1, not the 2.2 to 1 of the eight-slice plan.
