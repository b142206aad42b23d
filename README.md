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

The routed grid slice (run slice-route-2): grid banks against the far edge,
window banks by the beat input registers, cells and fill in light blue.

The block is not signed off. Both levels are routed to GDS and have had a full
`signoff run`; the slice is OPEN with four items, and the top's misses are listed with
figures in its run record. `signoff/pending` lists every miss with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 1,000 ps | slice: setup -23.2 ps on 14 endpoints; top: -17.1 ps, outputs -29.8 ps with the slices' views; flat -147.0 ps | slice-route-2, top-route-1 |
| hold at FF | 0 | slice: -3.4 ps on one endpoint; top: met with the slices' views; flat -92.9 ps | slice-route-2, top-route-1 |
| frame length | at most 8,300 cycles | 8,192 cycles (`FIGURE frame_cycles`) at SLICES = 6 | bench run workload |
| cells | about 240,000 in all | slice 42,360 placed, top 29,446 placed, 283,606 in all | slice-route-2, top-route-1 |
| SLVT share | at most 32% | slice 11.3%, top 2.7%, 10.4% of all cells | `make targets`, top-route-1 |
| slice utilization | 54% at RTL freeze | 57.9% routed with fill excluded (56.3% placed) | slice-route-2 |
| top channels | at most 12 um | 10.01 um at the widest | `make targets`, top-route-1 |
| insertion delay, skew | 600 ps, 100 ps flat | insertion 751.0 ps, skew 233.1 ps at SS (fails) | `make flat-timing`, top-route-1 |
| IR drop at virus power | 1.3% top, 0.3% slice | slice 0.578% (4.05 mV); top VDD 2.95%, VSS 11.75% along one row of the spine | slice-route-2, top-route-1 |
| IR at clock cells, summed | 1.6% | 50.67 mV (7.2%) at a top clock buffer (fails) | `make clock-ir`, top-route-1 |
| virus power | | slice 70.6 mW (52.5 mW of it the SRAMs' estimate); top 438.5 mW in all | slice-route-2, top-route-1 |
| memory BIST through the TAP | every macro | passes on all 48 in RTL and in final-netlist simulation of the slice level; the top's gate-level runs pass too | bench runs mbist, mbist_stuck |

## Verification

All twelve bench runs pass at both levels. In the slice's full `signoff run`
(slice-route-2) every run also passes on the synthesized and the final netlist
from three random starts and from all ones, memory BIST through the TAP among
them. At the slice level coverage is 99.8% of lines and 99.6% of branches, and the
benches catch 26 of 30 mutants and 15 of 20 in control logic; the top's run
(top-route-1) passes the same bars and its gate-level runs. The model's 35 tests
pass.

## RTL freeze

The RTL is frozen at commit 537a4f4. The last changes were the ingress fix of
design review R23, found by a failing test (7e9fa70), and the tile-seed pipeline,
which missed the clock by 304 ps after global placement (537a4f4). The slice's
RTL has not changed since 8b31ea2.

| level | cell area | macro area | utilization | run |
|---|---|---|---|---|
| slice | 5,466 um^2 routed, fill excluded | 6,742 um^2 | 57.9% of a 145.80 um core | slice-route-2 |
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

- The ECO stage (`make eco-slice`) breaks nets in its detailed route, so the
  final views come from the routed database and the last setup, hold and slew
  misses are not repaired (run record slice-route-2).
- Flat timing and IR at the clock cells fail (run record top-route-1); both
  stand in `signoff/pending`. The top's VSS rise concentrates on one row of the
  spine, whose cause was not traced yet.
- The crossing entries and the corrected power entry of the top were written
  after its full run and were checked only by `--only power,ir`.
- The top's clock trunk is built by the tree builder with SLVT buffers and a
  double-width, double-spacing rule on its nets; no band is reserved for it in
  the spine, and it is not routed on M6 and M7 alone.
- No lockup latches were added. Each chain stays inside one level's tree, and
  shift-mode hold is repaired by the flow and checked by `signoff` at every corner.
- The bench checks one readout beat a cycle only on readouts with no updates
  running, so it does not guard design review R22.
- SLICES = 6 was set from the measured counts. With three columns the die comes
  out about 1.7 to 1, not the 2.2 to 1 of the eight-slice plan.
