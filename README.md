# Enza-VOX

Enza-VOX is the Geiger-mode coincidence voxelizer of an airborne lidar
processor. Two projection lanes map each detection to a voxel of a
512 x 512 x 64 grid, an update file of flops merges hits on the same voxel,
and eight bank units count hits per voxel in a hash table held in eight
two-port 512x32 SRAMs. After a programmed number of frames a sweep reads and
clears the table and emits every voxel whose count reaches the threshold of
its height layer. The block is one flat IHP SG13G2 hard macro, timed at
117.5 MHz at the slow corner.

![Routed layout](runs/routed.png)

The picture is FP7's routed block (`runs/`): the eight SRAMs in two columns
on the east side, banks 0 and 1 facing the upper channel, 6 and 7 the lower
one and 2 to 5 the central band, the logic in the west region and the
central band, Metal2 to Metal5 and the TopMetal1 straps of the grid.

## Status

Release 1.0 (60ed676) is the signed-off release: `signoff run
signoff/enza_vox.toml --release` on FP6's final database gave **SIGNOFF
PASS** with 30 checks passed, and the project's own checks passed. Its
figures are in the targets table below and its record is
`runs/fp5_fp6_release_run.rst`.

Release 1.1 is not signed off yet. Its flow, views and sign-off steps have
landed (Release 1.1 below), and a clean `make signoff
SIGNOFF_FLAGS=--release` of the flow's commit (FP7, e1c4af8) passed every
check but `drc`, where the kit's deck found one Metal2 notch that the router
had passed. The stage that routes that net again has landed after FP7 and
has not yet run in a full build, and no clean release run of release 1.1
has been made. `signoff/pending` is empty.

RTL freeze is declared at commit af38dc9. From that commit on, an RTL change
needs a reason from a report, a review or a failing test, recorded in
`doc/design_review.rst` and in the run records. One change has been made
since: DR-21 gives each geometry set's origin words a clock gate of their
own, after FP2's clock-slew miss on that gated tree.

The block is flat, so the timing that `signoff` reports is the flat timing
of the whole macro: there is no lower level whose views it would combine.
The table gives release 1.0's figures, from FP6.

| target (Enza-VOX requirements) | figure | measured | run |
|---|---|---|---|
| core clock 117.5 MHz at the slow corner with 5% OCV, 0.25 ns uncertainty | worst setup slack >= 0 | +0.097 ns at slow (+1.809 ns typical, +2.149 ns fast); FP5 before the second ECO round -0.318 ns, FP3 -0.338 ns, FP2 -2.30 ns | FP6, `signoff` slack |
| hold, 50 ps uncertainty, every corner, both modes | worst hold slack >= 0 | +0.046 ns at worst (fast corner) | FP6, `signoff` slack |
| configuration clock 50 MHz, asynchronous | every crossing listed and of its scheme | request and acknowledge synchronised, holders qualified; reset synchronisers | FP6, `signoff` crossings |
| port budgets (det 5.5 ns, geo 3.4 ns, vox 3.8 ns, cfg 10 ns) | met from the mean clock arrival | in both modes' SDC from the mean arrival, met at every corner | FP6, `signoff` sdc and slack |
| port registers near the mean clock arrival | within 0.5 ns | -0.147 to +0.221 ns at slow, -0.067 to +0.122 ns at fast | FP6, `make clock-skew` |
| clock pins | slew within 150 ps | worst 89.6 ps; mean insertion 2.895, 1.861 and 1.294 ns at slow, typical and fast | FP6, `signoff` clocks |
| modes func and scan shift at 25 MHz, full scan, clock gating | eight chains | 8 chains (6 of 1,162 flops, 1,163 and 63) shift in exactly their length; shift setup +20.27 ns; 78 clock gates | FP6, `make scan-shift`, `signoff` slack |
| outline, fixed at the RTL freeze | die 4,250,000 to 4,253,000 um2 | 2,434.56 x 1,746.36 um die (4,251,618 um2), core 2,414.4 x 1,723.7 um, 1.40:1 | FP6, `signoff` goals |
| utilization, cells and macros over the core | | 59.7% (84,828 placed cells and the eight SRAMs) | FP6, `signoff` placement |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | layers | signals Metal2 to Metal5, Metal1 rails, TopMetal1 straps and Metal5 straps over the SRAMs | FP6, `signoff` routing |
| static IR drop within 3% per rail | 3% | 2.0 mV (0.17%) at worst, fed along the 32 TopMetal1 pin straps of each rail as the chip's TopMetal2 grid would feed them; the flow's own analysis with the kit's resistances and the vectorless power read 2.38% on FP2 (record I1) | FP6, `signoff` ir |
| power | | 67.6 mW at the typical corner on the workload | FP6, `signoff` power |
| routing, DRC, LVS, antennas | clean | clean. The DRC deck ran without the kit's extra rules, which `signoff` leaves out of a release of over 10,000 cells, and density was not checked: the block has no metal fill, and fill and density are left to the chip | FP6, `signoff` routing, antenna, lvs, drc |
| throughput on the flight-line workload | at least 1.6 a cycle | 1.9917 detections a cycle | FP6, `signoff` bench |
| update file entries | 16 to 32 | 16 | |
| one-cycle search and merge, one-cycle bank forward (requirement 9) | slack >= 0 at the slow corner | +0.350 ns from the lanes' key registers into the entries, bank forwards +0.373 ns and more | FP6, `make requirement9` |
| update file's flops in one region | at most 15% of the core | 8.2% (908 flops over 554.9 x 612.4 um) | FP6, `make requirement9` |
| cells | the requirements' estimate of about 33,000 placed, corrected in the specification (Sizing) to about 72,000 synthesized and 83,000 placed; sign-off holds synthesized cells to 1.5 times its `cells` limit of 66,000 | 72,080 synthesized (a pass of the size check), 84,828 placed | FP6, `signoff` size and placement |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | FP6, `signoff` coverage |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, with the release bars; the first release run in FP6 failed only the record check, on FP5's recorded setup slack | FP6 |

## Release 1.1

Release 1.1 corrects the hand-off of release 1.0. The RTL is unchanged.
What has landed (records `runs/d1_g11_g12_rebuild.rst` and
`runs/fp7_fp8_rebuild.rst`):

- **A build that repeats.** A rebuild of release 1.0 at another path gave
  another layout and 4.5 ps of setup at sign-off. The builds part at
  `optimize_mirroring`, whose result in this OpenROAD changes with the
  checkout's path (one cell mirrored more or less, D1). The flow no longer
  calls it. FP7 and FP8, two clean builds of e1c4af8 at two paths, one
  seeing eight cores and one seven, gave byte-identical databases at every
  stage from synthesis to the final one, except the global route's, which
  differs in 1,190 bytes with the same cells, places and route guides. The
  thread count is part of the build: synthesis on one thread (Y1) gave 72,088
  cells where eight gave 72,080, so release figures are made with
  `NUM_CORES=8`.
- **The drain select closed in the flow.** The placer's buffers of the update
  file and the banks move beside their driving gate instead of to the
  middle of their loads, the core reset is an eight-way tree sized by level
  (five levels of buf_4 to buf_16 where `repair_design` had made a chain of
  nine, mostly buf_1), and setup is repaired once more after the hold
  repair of the global-route stage. Global routing reads +0.22 ns (FP5
  +0.011 ns), routing -0.090 ns before the ECO (FP5 -0.396 ns), and
  sign-off +0.134 ns. The synthesis script stays: the other ABC script made
  the update file's logic 0.47 ns slower (Y1).
- **Liberty models that bound the block.** `write_timing_model` leaves the
  OCV derates out of the check arcs, subtracts clock latency from the
  resets' bounds, counts the output load twice and the input driver into
  every arc. `flow/model_checks.tcl` times every check arc again with the
  derates and takes the pin drive off the arcs, and a typical model was
  added. On FP7 `make views-compare` passed at slow, typical and fast (worst
  10 ps optimistic, 9 ps pessimistic; the old models were up to 2.825 ns
  optimistic and fail the same check). It runs in `make signoff`. The models
  hold for a chip that drives every input as the block's SDC does, with an
  `sg13g2_buf_4` (integration notes, Model accuracy).
- **The kit's full DRC deck.** On release 1.0's layout the main and the
  extra rules (862) found nothing. `signoff` leaves the extra rules out of
  any release of over 10,000 cells whatever `[decks] extra_rules` says, so
  `make signoff` runs its drc check a second time beside the release run,
  without the release bars.
- **A routing fix stage.** FP7's one DRC marker (M2.b, a 5 nm jog on a
  pin's via stack) is on a net that `flow/reroute.tcl` routes again after the
  second ECO round. On FP8's copy of the layout with that net routed again,
  `signoff`'s drc with the main and the extra rules (862) found nothing,
  and LVS, routing, antennas, electrical and slack passed.

Still to do for the release: one clean `make signoff
SIGNOFF_FLAGS=--release` of the release commit with the reroute stage, the
integration notes' pin map and arc tables from that run's views, and this
README's figures from it.

## Release 1.0

Release 1.0 is commit 60ed676, the commit that its release `signoff` run
read. Its RTL, constraints, flow, ECO and sign-off configuration are what
FP5 and FP6 built the block with; against c249a73, which FP6's flow ran, it
differs only in the run records, the README, `runs/signoff.csv`, the
emptied `signoff/pending`, the layout picture and one comment in
`flow/config.mk`.

How it was built (record `runs/fp5_fp6_release_run.rst`): FP5 ran `make
signoff SIGNOFF_FLAGS=--release` from a clean clone of afb708f on eight
threads. FP6 continued in that checkout with the second ECO round, the
finishing stages, `make views`, the release `signoff` run and the project's
checks. Its first release run failed only the record check, since
`runs/signoff.csv` still held FP5's setup slack; the figures were recorded
from FP6's database and `signoff run signoff/enza_vox.toml --release` was
run again on the same database. A clean rebuild of the release commit at
another path gave another layout, with 4.5 ps of setup at sign-off
(Release 1.1).

It contains the RTL, the testbench and reference model, the constraints of
both modes, the flow that builds the GDS and the hand-off views (`make
views`: GDS, LEF, netlist, SPEF, SDC, Liberty at the slow and fast corners),
the integration notes (`doc/integration.rst`) and the specification as built.
The views are build products and are not committed.

It leaves open:

- fill and density, which the chip must add and check on its merged GDS;
  the kit's extra DRC rules, which the release run leaves out;
- the Liberty models, which read the inputs up to 0.253 ns of setup and
  0.237 ns of hold optimistic at the slow corner against flat timing
  (`make views-compare` on FP6); release 1.1's scripts correct them;
- capture-mode test, test patterns and memory test access, which the block
  does not have;
- the two mutant survivors below;
- a layout that repeats: the flow's result changed with the checkout's
  path.

## Verification

- The self-checking testbench (`tb/`) has twelve runs, written from the
  specification and reading only the ports: the flight-line workload, merges,
  probing, the grid, back-pressure, geometry swaps, sweeps, windows, each reset
  alone, the registers, and the model-checking scenarios. They pass on the RTL
  and on the synthesised and final netlists (`signoff` gatesim, from three
  random starts and from all ones). The bench's SRAM model returns random
  data for a read that meets a write of the same word.
- Coverage reaches 100% of lines and 98.8% of branches. Of the drawn
  mutants, 28 of 30 and 20 of 20 in control logic are caught, which the
  check allows, and `signoff` set one more aside (a write enable held at an
  SRAM pin). The configuration reset case checks that a request is taken
  exactly at the third `cfg_clk` edge after `cfg_rst_n` rises, as the
  interface specification (Resets) states, and catches the synchroniser's
  first stage never reset. The two survivors are:
  - the update file's drain-select register (`fire`) never reset, which
    every reset of at least two clock edges reloads with zero;
  - the copy of DR-20 not following the write of row step y, the packet's
    eleventh word (`vox_geometry.sv` line 146). The copy is reloaded from
    its set on every edge, and a beat can use a set that is being written
    only after the twelfth word, so a missed write to an earlier word is
    overwritten before a lane reads it. The argument is not a proof, and no
    port can show the fault; the bench's geometry run catches the same fault
    on the twelfth word.
- Equivalence of the final netlist with the synthesised one, and with the RTL,
  passes (`signoff` equiv and rtl; ten compare points of the sweep's drop
  sum rest on 20,000 random cycles).
- The bank pipeline and the update file's merge against drain are
  model-checked in Murphi (`make model`, and the model-checking note in `doc/`).
- The reference model (`model/`) reproduces the expected voxels of the
  workload, and its 23 unit tests use hand-worked values.
- Own checks (`checks/`, `make checks` on the routed database): a four-state
  Icarus run with no unknown control output after either reset, a scan shift
  through all eight chains, the requirement-9 report, utilization, and port
  register skew and insertion delay at each corner.

## Sign-off

`make signoff` runs, from a clean checkout: the flow to detailed routing,
the ECO stage (`make eco`, two rounds, each on the extraction at sign-off's
capacitance factor of each corner: scan port buffers, clock pin buffers,
setup by sizing, buffers for weak drivers, slew and load repair and setup
by buffering, hold, then routing of the touched nets; the second round
starts from the first one's routed database; then the nets that
`flow/reroute.tcl` lists are routed again), fill and GDS, the hand-off views
(`make views`) and their comparison with flat timing (`make
views-compare`), the whole `signoff` run (every check, both modes, every
corner), beside it a second `signoff` run of the drc check alone without the
release bars, and the project's own checks. `make signoff
SIGNOFF_FLAGS=--release` runs `signoff` with the release bars. On eight
threads FP7 took 1 h 43 min to the GDS, 8 minutes for the views and their
comparison, 14 for the release run and 5 for the own checks. The drc run
with the kit's extra rules took 99 minutes on release 1.0's layout, so it
sets the length of `make signoff`. No density check is made.

The views are written to `build/views/` and are not committed: GDS, LEF,
the scan-inserted netlist, SPEF (nominal and at the slow and fast corners'
factors), the SDC of each mode, and Liberty models for the slow, typical and
fast corners, each written in a session of its own with one corner loaded.
`make views-compare` times each model in a wrapper against flat timing of
the block at the same corner and fails on a port that the model reads more
than 20 ps better or 0.1 ns worse than flat timing.

`signoff` 1.6d leaves the kit's extra DRC rules out of a release of over
10,000 cells even with `[decks] extra_rules = true` (its drc note says so).
This is why `make signoff` runs the drc check a second time without the
release bars; no pending row stands for it, since no check fails.

`runs/signoff.csv` holds the figures that sign-off's record check compares
against, written by `signoff run ... --record`.

No item of `signoff/pending` is a fault of the `signoff` command itself.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `enza_vox` |
| `tb/` | self-checking top-level testbench and the SRAM's model for it |
| `model/` | Python reference model, workload generator, throughput estimate, Murphi models |
| `tests/cases/` | the flight-line workload, generated by `model/workload.py` |
| `flow/` | constraints by mode, ORFS configuration, the fitted wire model and its generator, floorplan generator and Tcl hooks, ECO, views, flow checks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | run table, run records, the layout pictures and the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
it judges the RTL, the bench, the netlists and the layout against
`signoff/enza_vox.limits.toml`. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with its slang
front end, Verilator, Icarus Verilog, OpenROAD, OpenSTA, KLayout and
Python 3. `make model` needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests and workload check, `signoff` lock, design, bench, mutants and coverage, the four-state run, and the flow through global placement with its checks and sign-off's early run |
| `make model` | runs the Murphi models (outside CI, about four and a half minutes) |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow's stages, in `build/orfs`; `make final` includes the ECO's two rounds and the nets routed again after them |
| `make place-report`, `make cts-report`, `make grt-report`, `make route-report` | timing by unit at each stage and the pictures in `runs/`; `make grt-report` also lists the update file's nets that global routing detours |
| `make views` | the hand-off views from the routed database, with their check |
| `make views-compare` | the Liberty models at slow, typical and fast against flat timing at the same corner; fails on a port 20 ps optimistic or 0.1 ns pessimistic |
| `make views-figures` | the figures of the integration notes from the views and the final DEF: outline, pin map, supply straps, Liberty arcs, pin loads, clock-tree paths, clock pin slews in flat timing and model accuracy, into `build/views/figures.txt`; after `make views` and `make views-compare` |
| `make ir-report` | the flow's own static IR analysis on the final database, fed along the TopMetal1 pin straps |
| `make checks CHECK_ODB=... CHECK_STAGE=route` | the project's own checks on a database |
| `make signoff` | the flow to GDS, the views and their comparison, the whole `signoff` run with a second drc run beside it, and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |

`NUM_CORES` sets the thread count (8 by default). `build/` is where every
tool writes. It may be a link to a larger disk.
