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

The routed grid slice (run slice-route-4): grid banks against the far edge,
window banks by the beat input registers, cells and fill in light blue.

The block is not signed off. Both levels are routed to GDS and have had a full
`signoff run`. The slice's latest (slice-route-4, built with `make signoff`
from a clean checkout) reads OPEN: it misses setup by 8.4 ps on three
endpoints and IR drop (0.348%), both listed as pending. The top's latest full run
(top-route-2) reads FAIL on setup (-18.2 ps), FF hold (-9.2 ps) and two clock
pins' slew, with IR, data slew and the slice's verdict open; it was built on
slice views that had been timed without wires. The top built on the new slice
(top-route-3) had only a partial sign-off: flat skew now passes (56.0 ps at
SS, was 118.0), flat FF hold passes, flat setup is -22.3 ps, output setup
-27.2 ps; its IR could not be measured, since two clock delay buffers that
the ECO added have no supply connection (fixed in the flow, not yet run).
`signoff/pending` lists every miss with its figure.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS | 1,000 ps | slice: setup -8.4 ps on 3 endpoints in signoff (slice-route-4); top: -18.2 ps on one endpoint in signoff, with the slices' views; flat -69.4 ps (top `beat_data` registers to slice 5) | slice-route-4, top-route-2 |
| hold at FF | 0 | slice: +1.8 ps in signoff (slice-route-4); top: -9.2 ps on three endpoints in signoff; flat -6.0 ps | slice-route-4, top-route-2 |
| frame length | at most 8,300 cycles | 8,192 cycles (`FIGURE frame_cycles`) at SLICES = 6 | bench run workload |
| cells | about 240,000 in all | slice 43,055, top 29,498, 287,828 in all (fill and taps aside) | slice-route-4, top-route-2 |
| SLVT share | at most 32% | slice 11.2%, top 2.6%, 10.3% of all cells | `make targets`, top-route-2 |
| slice utilization | 54% at RTL freeze | 57.4% routed (`make targets`) | slice-route-3 |
| top channels | at most 12 um | 10.01 um at the widest | `make targets`, top-route-2 |
| insertion delay, skew | 600 ps, 100 ps flat | insertion 566.7 ps at SS; skew 56.0 ps at SS, 68.0 ps at FF (all pass) | `make flat-timing`, top-route-3 |
| IR drop at virus power | 1.3% top, 0.3% slice | slice 0.348% VDD, 0.323% VSS (slice-route-4); top 2.20% VDD, 2.26% VSS at the slices' centre nodes (both fail) | slice-route-4, top-route-2 |
| IR at clock cells, summed | 1.6% | 36.06 mV (5.2%) at a slice's macro clock buffer, 31.19 mV of it from the top (fails) | `make clock-ir`, top-route-2 |
| virus power | | slice 70.7 mW (52.5 mW of it the SRAMs' estimate); top 438.4 mW in all | slice-route-4, top-route-2 |
| memory BIST through the TAP | every macro | passes on all 48 in RTL and in final-netlist simulation of both levels | bench runs mbist, mbist_stuck |

## Verification

All twelve bench runs pass at both levels. In the slice's full `signoff run`
(slice-route-4) every run also passes on the synthesized and the final netlist
from three random starts and from all ones, memory BIST through the TAP among
them. At the slice level coverage is 99.8% of lines and 99.6% of branches, and the
benches catch 26 of 30 mutants and 15 of 20 in control logic; the top's run
(top-route-2) passes the same bars and its gate-level runs. The model's 35 tests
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

- Flat timing fails on setup (-69.4 ps, the top's `beat_data` registers to the
  far column's slice), FF hold (-6.0 ps) and SS skew (118.0 ps); insertion
  passes (run record top-route-2). Causes found since: the slice's timing views
  and clock latency had been written without wires, the trunk was routed on M4
  and M5, and a far cluster of 16 top registers hung 86 ps late. The flow now
  reads extracted parasitics back, routes the trunk on M6 and M7, and balances
  trunk, delay chain and late leaves again in the ECO on routed parasitics
  (`flow/scripts/trunk_trim.tcl`; tried on top-route-2's routed database, it
  brought the spread of clock arrivals over both levels from 108.2 to 60.4 ps
  in the flow's own timing). On top-route-3 it left flat skew at 56.0 ps and
  FF hold at +1.8 ps (both pass) and flat setup at -22.3 ps (fails).
- The slice misses setup by 8.4 ps: its ECO repairs to a 30 ps margin and the
  reroute of every net then costs up to 38 ps (run record slice-route-4); one
  ECO round does not converge.
- The slice's drop (0.348%) peaks at the row ends above the window banks,
  beside the SRAMs' clock twin buffers; the cause there was not traced.
- The trunk's band is held by soft placement blockages and its buffers have no
  straps of their own (hard blockages take the rows away, and the legality
  check then finds the taps and the trunk outside any row).
- `make signoff` was run from a clean checkout for slice-route-4, restarted
  three times at the slice's ECO after fixes, each time reusing the finished
  stages; the top built by that run had not reached sign-off when this was
  written.
- No lockup latches were added. Each chain stays inside one level's tree, and
  shift-mode hold is repaired by the flow and checked by `signoff` at every corner.
- The bench checks one readout beat a cycle only on readouts with no updates
  running, so it does not guard design review R22.
- SLICES = 6 was set from the measured counts. With three columns the die comes
  out about 1.7 to 1, not the 2.2 to 1 of the eight-slice plan.
