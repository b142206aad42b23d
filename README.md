# Bobbinet-RGA

Bobbinet-RGA is the range-angle grid accumulator of a 4D imaging radar SoC. Each
frame it takes a range-azimuth log-power map from the beamforming DSP on a
512-bit AXI4-Stream, warps it by the ego-motion pose into a 256-cell-wide
Cartesian grid of 0.5 m cells, resamples it bilinearly and averages it in the
log domain, G += (P - G) / 2^k. The grid is read back on a 128-bit AXI4-Stream.
The block targets ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C): a top level and six
hardened grid slices (SLICES = 6, a grid of 256 x 192 cells), each with four
window banks and four grid banks, 48 macros in all.

![routed top](runs/release_1_1.png)

The routed block of release 1.1: routing track usage of the top's and the six
slices' wires in 2.5 um bins, from blue (none) to red (every track), with the slices'
edges in white (`make density-top`). The west strip and the spine between the two
rows of slices carry the top's buses and the clock trunk, and the empty squares in
each slice are its SRAM banks.

Release 1.0 is tagged `v1.0`. Both levels were built from an empty build folder
in a clean clone of 52d04e5 by `make signoff`, and each level's `signoff run
--release` reads SIGNOFF PASS: the slice with setup +28.3 ps at SS, hold +10.9 ps
at FF and IR drop 0.16% on each rail, and the top on it with setup +24.9 ps, hold
+11.9 ps and IR drop 1.13% on VDD and 1.17% on VSS. Every own check passes, and
`make handoff` gathered the views from the same build. The layouts and netlists
equal those of slice-route-9 and top-route-10, whose recorded runs the release
runs compare with. `signoff/pending` is empty. The run record (runs/release_1_0.rst)
gives the steps and times, and the items that are not closed are listed under Open
items.

Release 1.1 mends the four faults of design review R26 to R29 (a header cut
that overran a slice's window loader, the TAP's update edge, BIST and STATUS
reads across `rst_n`, and the top's views without a `scan_in` setup check). The
slice's RTL is unchanged, and its layout, built again from the same inputs,
reads SIGNOFF PASS under the release bars with every figure of release 1.0. The
top was laid out anew on it and reads SIGNOFF PASS with setup +30.3 ps, hold
+10.4 ps and IR drop 1.13% on VDD and 1.17% on VSS in a recorded run
(`--record`, since the new layout moves the recorded figures). Every own check
passes. A release-bar run of the top and the tag are still to come (run record
release-1.1). Release 1.0.1 was not tagged, and its changes (the testbench's
readout rule, two `aborts` readouts, the corrected clock tree figures of the
views) are part of release 1.1.

## Targets and results

From the release-1.1 run (run record release-1.1): the slice rebuilt at 0b38654
and judged with the release bars, the top laid out at 7351d6b and judged in a
recorded run.

| target | limit | measured |
|---|---|---|
| core clock at SS | 1,000 ps | slice setup +28.3 ps, top +30.3 ps in signoff; flat +30.1 ps (`make flat-timing`) |
| hold at FF | 0 | slice +10.9 ps, top +10.4 ps in signoff; flat +10.4 ps |
| outline | slice 23,300 to 23,700 um^2, top at most 220,000 um^2 | slice 23,519 um^2 (153.36 um square), top 194,970 um^2 (545.40 x 357.48 um) |
| frame length | at most 8,300 cycles | 8,192 cycles at SLICES = 6 (bench run workload) |
| cells | about 240,000 in all | slice 44,095, top 32,154; 296,724 in all, fill and taps aside (`make targets`) |
| SLVT share | at most 32% | slice 11.4%, top 3.8%, 10.6% of all cells (`make targets`) |
| slice utilization | 54% within 1 point | 54.6% routed: (5,751.8 + 6,741.5) / 22,861.4 um^2 (`make targets`) |
| top channels | at most 12 um | 10.03 um at the widest (`make targets`) |
| insertion delay, skew | 600 ps, 100 ps flat | insertion 513.6 ps at SS (SRAM clock pins 534.5 ps), skew 48.7 ps at SS and 51.3 ps at FF (`make flat-timing`) |
| IR drop at virus power | 1.3% top, 0.3% slice | slice 0.16% on VDD and VSS; top 1.13% VDD, 1.17% VSS |
| IR at clock cells, levels added | 1.6% (11.2 mV) on each supply net | VDD 9.05 mV, VSS 9.33 mV at `g_slice[0].u_slice/clkbuf_macro_7` (`make clock-ir`) |
| IR at 1.25 times virus power, levels added | 3% (21.0 mV) on each rail, 2% (14.0 mV) at clock buffers and gates | worst instance VDD 11.32 mV, VSS 11.66 mV; worst clock cell VDD 11.31 mV, VSS 11.66 mV (`make ir-drop`) |
| virus power | | 445.9 mW for the block, of which 71.8 mW a slice (SRAMs at their estimate) |
| memory BIST through the TAP | every macro | passes on all 48 in RTL and in both levels' release-1.1 sign-off runs on the synthesized and the final netlist that signoff wrote from that level's database (gatesim 24 of 24 at each, bench runs mbist and mbist_stuck, driven through the TAP) |

The IR maps at 1.25 times virus power of the slice, the top and the whole block are
in the hand-off's `ir/` folder and in `runs/release_1_1_ir125_top.png` and `runs/release_1_1_ir125_block.png` (the slice's is `runs/release_1_0_ir125_slice.png`, the same file).

## Verification

All twelve bench runs pass at both levels on the RTL of a1a979a, with the
header-cut cases in `malformed`, the TAP's update edge timed at `tck` 20 and 80 ns
and BIST and STATUS captures across `rst_n` (design review R26 to R28). In the
slice's release-1.1 sign-off every run also passes on the synthesized and the
final netlist from three random starts and from all ones, memory BIST through the
TAP among them. At the slice level coverage is 100% of lines and branches and the
benches catch 27 of 30 mutants and 16 of 20 in control logic (the slice's
release-1.1 sign-off run); at the top 99.8% and 97.3%, 30 of 30 and 19 of 20
(function run full_final at f654a17, run record release-1.1). The eight
survivors are answered by tests, proofs or arguments in the verification notes,
and signoff counts those without a test still. The readout rate is checked
against the readout rule of the interface document on every readout (run record
readout-rate-rule). `make header-cuts` runs the header cuts at SLICES = 6 and 8,
and `make interface-figures` measures every cycle count that the interface
document gives. Beside the bench, sweeps of the tile-state rules outside the
repository (2,007 readouts against the model) passed on a087e88. The model's 35
tests pass.

## RTL freeze

The RTL is frozen at commit a1a979a. The slice's RTL is unchanged since a087e88.
Changes since the first freeze (537a4f4):

| commit | change | reason |
|---|---|---|
| 013630b | slice tile state: complete windows counted a tile, seed-frame clears applied in stream order (design review R24) | the `aborts` bench run failed on two cases with a tile's update held behind a running readout: a seed-frame clear lost against the held update, and a snapshot that waited for one of two held updates (192 beats wrong each) |
| a087e88 | a seed-frame clear takes effect in the cycle a readout leaves the tile (R24); the parser holds a POSE while the tile-seed generator is busy (R25) | `aborts` readouts 14 and 12: a held window averaged onto old data, and a POSE straight behind a cut group changed that group's remaining contexts |
| ad18771 | the port takes no beat at the two edges after a header that cuts a group short (R26) | a header right after a slice's row 31, followed at once by the next group, overran that slice's window loader: a lost row-31 word, or a lost window half that stopped the ingress for good |
| a1a979a | the TAP's update registers latch on the falling `tck` edge (R27); the BIST fail bits are taken as `done` rises and kept until the run level falls, the STATUS snapshot is cleared only by the request's fall, and the TAP qualifies `done` and `ready` with its own levels (R28) | at a `tck` of 80 ns the ports closed 45 `clk` cycles late; a capture just after `rst_n` could read a failing macro as passing, or `ready` with a cleared snapshot |

Before the first freeze the last changes were the ingress fix of design review R23,
found by a failing test (7e9fa70), and the tile-seed pipeline, which missed the clock
by 304 ps after global placement (537a4f4).

## Checks beside signoff

`make signoff` runs our own checks after `signoff` at both levels: scan shift
through every chain of the final netlists, a four-state reset run in Icarus, flat
timing with insertion delay and skew across the hierarchy, IR drop at the clock
cells summed over the levels, IR drop at 1.25 times virus power with both levels
added, and the SLVT, utilization and channel targets. They are described in the
verification notes. `signoff` has served every check so far, so no pending row
starts with 'tool:'.

## Building and hand-off

    make signoff                      # both levels from RTL to GDS, signoff at each, own checks
    signoff run signoff/rga_slice.toml --release
    signoff run signoff/rga_top.toml --release
    make handoff                      # views for chip integration in build/handoff/

`make signoff SIGNOFF_FLAGS=--release` gives the same as the first three lines.
From an empty build folder it took about four hours in release-1.0 (slice flow 65
minutes, top flow 128, the top's signoff run 52 minutes at 12 jobs, own checks
13). A reproduction of v1.0 with the default job counts took 6.0 hours, about
two of them in the top's signoff run at its default 4 jobs. In release-1.1 the
slice's flow took 99 minutes, its release sign-off 50 at 4 jobs beside the top's
flow, the top's flow 152 minutes at 12 threads, and its recorded sign-off 51
minutes at 12 jobs.
`make signoff SIGNOFF_FLAGS=--record` writes a run's figures to
`runs/signoff.csv`. A release run compares its figures with that record, so the
two flags are never given together. `make handoff` copies what sign-off judged
(GDS, LEF, netlists, databases, SPEF of every corner, the virus testbench and
its activity, the IR maps) and writes the top's timing views, the clock tree
paths of both levels' views, each mode's SDC as a plain file and the pin table. The integration notes describe the views, the
pin map, port budgets, clock, resets, scan, memory BIST and power.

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
floorplan and scan targets), `signoff run --early` on the placed slice and the
synthesized top, the twelve header cuts at SLICES = 6 and 8 (`make header-cuts`)
and the interface document's measured figures (`make interface-figures`).
`.ci/run` installs what it needs and calls it.

## Open items

Every miss of `signoff` stands in `signoff/pending` with its figure, and the file is
empty at release 1.1. Beyond it:

- The slice's `beat_valid` input net to the 512 beat registers read -13.78 ps
  routed after its ECO round had estimated +30.0 ps (slice-route-9), and the
  scripted threshold swap closed it (5 cells). The cause is the resistance of 74
  vias in series on the M2/M3 staircase of one leaf net, 1,212 of its 2,353 ohm,
  which the placement estimate does not count (run record slice-beat-valid).
  Resistance-aware global routing of the critical nets, as at the top, is the
  proposed fix. It changes the slice's layout, which release 1.1 keeps, so it
  waits for the next release of the slice's layout.
- The slice's worst transition is 306.6 ps against the Liberty limit of 320 ps
  (`_51463_/B`).
- OpenSTA's `write_timing_model` picks a view's earliest and latest clock sink
  with the slices' own tree counted and writes them without it, so the v1.0 top's
  SS view gave `clk` a rising `min_clock_tree_path` of 403.5 ps over a
  `max_clock_tree_path` of 262.3 ps (run record views-clock-tree). `make handoff`
  writes these figures again and holds them to flat timing within 5 ps (`make
  handoff-clock-check`). On release 1.1 all 360 comparisons pass, within 2.5 ps,
  and every top view carries setup and hold on `scan_in` and `scan_en`. Between
  SoC registers the top's view reads setup at the inputs up to 49.6 ps and hold at
  the outputs up to 46.5 ps above flat timing at SS, and scan shift up to 84.3 ps
  (`make view-paths`), so those must be timed from the netlists with their SPEF
  (integration notes). Writing the top's views at a set input transition, as the
  slice's are, might reduce the input optimism and has not been tried.
- The top's sign-off of release 1.1 ran with `--record`, not under the release
  bars, and release 1.1 is not tagged.
- The top SDC's comment says the slice views carry late-derated arcs, but a view
  written with and without the derates is the same file, while its `clk` to
  `read_data[38]` arc at FF (about 263 ps at 10 fF) lies nearer the derated
  arrival (263.6 ps) than the nominal one (251.0 ps). Not resolved.
- The incremental global route of the ECO rounds takes the wires off every net
  that it routes again, and the routed-slew step can buffer nets that would stay
  under the limit (six of twelve in a scratch run at a lowered limit).
- The trunk's band is held by soft placement blockages and its buffers have no
  straps of their own.
- No lockup latches were added. Each chain stays inside one level's tree, and
  shift-mode hold is repaired by the flow and checked by `signoff` at every corner.
- Mutant 100 of the top's third draw (the slice's BIST engine running on after
  its March) survives, since the BIST fail bits that the TAP reads are held from
  the rise of `done` (argument g in the verification notes).
- The bench allows 64 `clk` cycles for the ports to reopen after a reset or a BIST
  run, where the interface document gives the sixth or seventh edge; the exact
  edge is held by `make interface-figures`.
- The bench's readout rate check does not judge the time from a READOUT to its
  first beat, so a wait for an update of tile 0 in slice 0 is not checked.
  Design review R22 is guarded by the snapshot, frames and aborts runs, not by
  workload.
- With three columns of slices and a 60 um west strip the die is 1.53 to 1, not
  the 2.2 to 1 of the eight-slice plan.
- DRC at the top is judged by signoff on a sample of 396 of the die's 1,980
  windows of 10 um. The M8 and M9 straps of top-route-9 broke the technology LEF's
  wide-metal spacing, which the sample did not see.
- Margins of release 1.1: setup +30.3 ps at the top and +28.3 ps in the slice,
  flat hold at FF +10.4 ps, insertion delay 513.6 ps (design target 570 ps), top
  IR drop 1.17% on VSS (design target 1.2%).
