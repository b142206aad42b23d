# Bobbinet-RGA

Bobbinet-RGA is the range-angle grid accumulator of a 4D imaging radar SoC. Each
frame it takes a range-azimuth log-power map from the beamforming DSP on a
512-bit AXI4-Stream, warps it by the ego-motion pose into a 256-cell-wide
Cartesian grid of 0.5 m cells, resamples it bilinearly and averages it in the
log domain, G += (P - G) / 2^k. The grid is read back on a 128-bit AXI4-Stream.
The block targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): a top level and six
hardened grid slices (SLICES = 6, a grid of 256 x 192 cells), each with four
window banks and four grid banks, 48 macros in all.

![placed slice](runs/slice_placed.png)

The placed grid slice (run slice-place-2): grid banks against the far edge,
window banks by the beat input registers, logic in light blue.

The block is not signed off. It is placed, not routed.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 1,000 ps | slice placed: WNS -7.7 ps, TNS -48.4 ps (ideal clocks) | slice-place-2, 8b31ea2 |
| placed WNS before routing | within 50 ps | -7.7 ps | slice-place-2, 8b31ea2 |
| frame length | at most 8,300 cycles | 8,192 cycles (`FIGURE frame_cycles`) at SLICES = 6 | bench run workload |
| cells | about 240,000 in all | slice 33,612 at synthesis, 38,632 placed; top 24,411 at synthesis; about 256,000 in all | slice-place-2, 8b31ea2 |
| SLVT share | at most 32% | slice 8.0% placed, top 9.0% at synthesis | slice-place-2, 8b31ea2 |
| slice utilization | 54% at RTL freeze | 56% placed | slice-place-2, 8b31ea2 |
| insertion delay, skew | 600 ps, 100 ps | not measured: no clock tree yet | |
| IR drop | 1.3% top, 0.3% slice | not measured; virus power estimated at 96 to 181 mW a slice (4.5 to 8.5 W/mm^2), which puts the split at risk | power-estimate-1, 8b31ea2 |
| memory BIST through the TAP | every macro | passes on all 48 in RTL simulation, planted faults caught | bench runs mbist, mbist_stuck |

## Verification

At commit ff89349 all twelve bench runs pass at both levels under `signoff run
--only lock,design,bench,coverage,mutants`. Coverage at the top is 99.4% of lines
and 96.7% of branches; the top's benches catch 26 of 30 mutants and 18 of 20 in
control logic, and the slice's pass the same bars. The model's 35 tests pass. No
gate-level run has been made yet.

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
| `signoff/` | sign-off configuration and the specification's limits |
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

- The bench checks one readout beat a cycle only on readouts with no updates
  running, so it does not guard design review R22.

- Clock trees, routing, GDS, extraction and the full `signoff run` at both levels.
- The top is floorplanned but not placed; its bump straps on M8 and M9 are not
  built.
- SLICES = 6 was set from the measured counts (6 x 38,632 + 24,411 is about
  256,000; seven slices would give about 295,000). With three columns the die
  comes out about 1.7 to 1, not the 2.2 to 1 of the eight-slice plan.
