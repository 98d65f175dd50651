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

The picture is drawn from FP15's final database (`runs/`), the build of
release 1.3: the eight SRAMs in two columns on the east side, banks 0 and 1
facing the upper channel, 6 and 7 the lower one and 2 to 5 the central band,
the logic in the west region and the central band, Metal2 to Metal5 and the
TopMetal1 straps of the grid.

## Status

Release 1.3 is the signed-off release. It changes the RTL of release 1.2 by
DR-23 (the register request is now cleared with the acknowledge by the core
reset), so the block was laid out again. FP15 ran `make final NUM_CORES=12`
from a clean clone of 4ee7a16 with an empty `HOME`, then `make signoff
SIGNOFF_FLAGS=--release NUM_CORES=12` in the same clone at 59f91b4, whose
flow is the same, so it rebuilt only the GDS merge before the views. The
views passed their comparison with flat timing at every corner, and every
check of the release run of `signoff` passed but record, which compares the
main figures with `runs/signoff.csv`: the request's reset pin adds one
endpoint to each of the two exceptions from `rst_n` to `cfg_clk`. The
record was written again from FP15 (`signoff run ... --record`), and the
release run of `signoff` on FP15's build in the same clone at e9c1ebf, run
again on its own, gave **SIGNOFF PASS** with 29 passed (the lock check is not applicable in a
clone with no locked copy beside it). The project's own checks passed. The
drc run with the kit's main and extra rules (862), which `make signoff` runs
beside the release run, passed on FP15's layout in 7,028 s. The record is
`runs/fp15_release_run.rst`. `signoff/pending` is empty.

RTL freeze is declared at commit af38dc9. From that commit on, an RTL change
needs a reason from a report, a review or a failing test, recorded in
`doc/design_review.rst` and in the run records. Three changes have been made
since. DR-21 gives each geometry set's origin words a clock gate of their
own, after FP2's clock-slew miss on that gated tree. DR-22 (release 1.2)
clears the register bridge's acknowledge synchronizer and `cfg_ack` with the
core reset, after a core reset was found to let an acknowledge through and
lose the write. DR-23 (release 1.3) clears the bridge's request with them,
after that clear was found to move `request_start` between `cfg_clk` edges
under a waiting back-to-back request.

The block is flat, so the timing that `signoff` reports is the flat timing
of the whole macro: there is no lower level whose views it would combine.
The table gives release 1.3's figures, from FP15.

| target (Enza-VOX requirements) | figure | measured | run |
|---|---|---|---|
| core clock 117.5 MHz at the slow corner with 5% OCV, 0.25 ns uncertainty | worst setup slack >= 0 | +0.264 ns at slow (+1.816 ns typical, +2.161 ns fast), on the update file's drain select (`entry_bank[75]` to `drain_valid[1]`); global route +0.14 ns, routed before the ECO -0.494 ns; release 1.2 (FP14) +0.376 ns | FP15, `signoff` slack |
| hold, 50 ps uncertainty, every corner, both modes | worst hold slack >= 0 | +0.050 ns at worst (fast corner) | FP15, `signoff` slack |
| configuration clock 50 MHz, asynchronous | every crossing listed and of its scheme | request and acknowledge synchronised, holders qualified; each reset pin reaching only reset synchronisers, `rst_n` one on each clock | FP15, `signoff` crossings |
| port budgets (det 5.5 ns, geo 3.4 ns, vox 3.8 ns, cfg 10 ns) | met from the mean clock arrival | in both modes' SDC from the mean arrival, met at every corner; `rst_n` recovery +0.641 ns at slow | FP15, `signoff` sdc and slack |
| port registers near the mean clock arrival | within 0.5 ns | -0.167 to +0.295 ns at slow (166 port registers) | FP15, `make clock-skew` |
| clock pins | slew within 150 ps | worst 79.1 ps at the registers; mean insertion 2.811 and 1.242 ns at slow and fast. On the flow's extraction at slow one SRAM clock pin reads 0.153 ns (bank 1's `A_CLK`, open items), within the macro's own limit of 0.595 ns | FP15, `signoff` clocks, `make clock-skew` |
| modes func and scan shift at 25 MHz, full scan, clock gating | eight chains | 8 chains (6 of 1,162 flops, 1,163 and 65) shift in exactly their length; shift setup +23.84 ns; 78 clock gates | FP15, `make scan-shift`, `signoff` slack |
| outline, fixed at the RTL freeze | die 4,250,000 to 4,253,000 um2 | 2,434.56 x 1,746.36 um die (4,251,618 um2), core 2,414.4 x 1,723.7 um, 1.40:1 | FP15, `signoff` goals |
| utilization, cells and macros over the core | | 59.6% (84,333 placed cells and the eight SRAMs) | FP15, `signoff` placement |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | layers | signals Metal2 to Metal5, Metal1 rails, TopMetal1 straps and Metal5 straps over the SRAMs | FP15, `signoff` routing |
| static IR drop within 3% per rail | 3% | 1.75 mV (0.15%) at worst, fed along the 32 TopMetal1 pin straps of each rail as the chip's TopMetal2 grid would feed them; the flow's own analysis with the kit's resistances and the vectorless power read 2.38% on FP2 (record I1) | FP15, `signoff` ir |
| power | | 66.6 mW at the typical corner on the workload | FP15, `signoff` power |
| routing, DRC, LVS, antennas | clean | clean with the kit's full deck, main and extra rules (862). Density was not checked: the block has no metal fill, and fill and density are left to the chip | FP15, `signoff` routing, antenna, lvs and drc |
| Liberty models | no port read better than flat timing | `make views-compare` at slow, typical and fast: worst 12 ps optimistic, 11 ps pessimistic (tolerance 20 ps and 0.1 ns), for the SDC's `sg13g2_buf_4` input driver | FP15, `make views-compare` |
| a build that repeats | same layout from the same commit | not shown for release 1.3: FP15 is its only build at twelve threads. Release 1.1's builds repeated byte for byte at eight threads (FP11, FP12, FP13) | FP11 to FP15 |
| throughput on the flight-line workload | at least 1.6 a cycle | 1.9917 detections a cycle | FP15, `signoff` bench |
| update file entries | 16 to 32 | 16 | |
| one-cycle search and merge, one-cycle bank forward (requirement 9) | slack >= 0 at the slow corner | +0.520 ns from the lanes' key registers into the entries, bank forwards +0.586 ns and more | FP15, `make requirement9` |
| update file's flops in one region | at most 15% of the core | 8.1% (908 flops over 561.6 x 601.0 um) | FP15, `make requirement9` |
| cells | the requirements' estimate of about 33,000 placed, corrected in the specification (Sizing) to about 72,000 synthesized and 83,000 placed; sign-off holds synthesized cells to 1.5 times its `cells` limit of 66,000 | 71,733 synthesized (a pass of the size check), 84,333 placed | FP15, `signoff` size and placement |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | FP15, `signoff` coverage |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, with the release bars, on the record renewed from FP15 | FP15 |

## Release 1.3

Release 1.3 repairs a reset-domain crossing that DR-22 added to the register
bridge. Record `runs/fp15_release_run.rst`.

- **The register request under a core reset (DR-23).** DR-22's reset
  clears the bridge's acknowledge synchronizer between `cfg_clk` edges, but
  the request register kept only the configuration reset. When `rst_n` fell
  while a back-to-back request waited for the synchronized acknowledge to
  fall, `request_start` rose at that instant. Near an edge the request could
  then be set while the address, data and write holders took a mix of the
  two requests, which the core applied after the clear as the master's
  write. The request is now cleared by the same reset, so it is held low
  whenever `request_start` can move between edges, and it is set with the
  holders on the first edge after the release. An assertion in the bridge
  fails when `request_start` moves in the second half of a `cfg_clk` cycle
  while the request runs.
- **A bench that sees it.** The `core_reset` run adds 63 resets under a
  back-to-back write (`rst_n` falling 2 to 16 ns before each of the three
  edges of the second request's wait, at three phases to clk) and checks
  that the second write alone is applied, with its own address and data,
  after the clear. On release 1.2's RTL the bridge's assertion fails
  `core_reset`, first in its older sweep of a write's phases. Zero-delay
  simulation loads the holders cleanly, so the data checks pass there.
- **A new layout.** The flow is release 1.2's, run on twelve threads.
  FP15 reached the GDS in 2 h 1 min (40 min of detailed routing). Global
  routing read +0.14 ns of setup where FP14 read -0.42 ns, and the routed
  database -0.494 ns at the start of the ECO, on the update file's
  `entry_older[1]`, which the ECO's first resized gate took to -0.095 ns.
  Sign-off reads +0.264 ns of setup at slow, where FP14 read +0.376 ns.
  The stage that renames port-named nets renamed `scan_out[4]`'s net
  again. `flow/reroute.tcl`, which routed one net of release 1.1's layout
  again, stays in the tree outside the build, and the `Makefile` of
  0fd5348 runs it. The kit's full DRC deck, main and extra rules, passed on
  this layout.

Open items of release 1.3:

- fill and density, which the chip must add and check on its merged GDS;
- the repeat of the layout: FP15 is release 1.3's only build;
- the Liberty models are exact only for the SDC's `sg13g2_buf_4` input
  driver (the integration notes give the error with `sg13g2_buf_1`);
- capture-mode test, test patterns and memory test access, which the block
  does not have;
- the two mutant survivors below;
- bank 1's SRAM clock pin `A_CLK` at 0.153 ns of slew at slow on the
  flow's extraction, over the 150 ps that the registers' clock pins are held
  to (the SRAM's own limit is 0.595 ns, and `signoff` judges the register
  pins);
- the bridge's assertion sees only the second half of a `cfg_clk` cycle,
  where the master's inputs are settled, so an asynchronous change of
  `request_start` in the first half is not flagged.

## Release 1.2

Release 1.2 repaired the register port's behaviour under a core reset
(DR-22): `rst_n` got a second `vox_reset_sync` on `cfg_clk`, which clears
the acknowledge synchronizer and `cfg_ack` with the configuration reset, so
an acknowledge crossing when `rst_n` fell no longer reached the port and
lost the write. The bench's `core_reset` run sweeps `rst_n` over the
acknowledge of a write and of a read. FP14 laid the block out again (record
`runs/fp14_release_run.rst`), and a stage after the second ECO round,
`flow/port_nets.tcl`, renames a net that the ECO's scan port buffers leave
with a port's name, which the written netlist had turned into a loop. The
stage that routed one net of release 1.1 again, `flow/reroute.tcl`, names a
net of that layout's netlist and is no longer run; it stays in the tree, and
the `Makefile` of 0fd5348 runs it. The interface specification gained the
register port's access time, the cycles with `geo_ready` low and what a
core reset does to a request in flight. Release 1.2 left open the kit's
full DRC deck on its layout (extra0 and extra4 had not ended), fill and
density, the repeat of its layout, the models' input driver, capture-mode
test and memory test access, and the two mutant survivors. Bank 3's SRAM
clock pins, an open item of release 1.1 at 0.161 ns of slew, reached
0.120 ns at most in FP14's layout.

## Release 1.1

Release 1.1 corrects the hand-off of release 1.0. The RTL is unchanged.
Records `runs/d1_g11_g12_rebuild.rst`, `runs/v1_v2_liberty_models.rst`,
`runs/fp7_fp8_rebuild.rst` and `runs/fp9_fp10_release_run.rst`.

- **A build that repeats.** A rebuild of release 1.0 at another path gave
  another layout and 4.5 ps of setup at sign-off. The builds part at
  `optimize_mirroring`, whose result in this OpenROAD changes with the
  checkout's path (one cell mirrored more or less, D1). The flow no longer
  calls it. FP11 and FP12, two clean builds of 0fd5348 at two paths, one
  seeing eight cores and one seven, gave byte-identical databases at every
  stage from synthesis to the final one. FP7 and FP8 before them differed
  only in the global route's database (1,190 bytes, with the same cells,
  places and route guides, and the same routed result). The thread count is
  part of the build: synthesis on one thread (Y1) gave 72,088 cells where
  eight gave 72,080, so release 1.1's figures were made with `NUM_CORES=8`.
- **The drain select closed in the flow.** The placer's buffers of the update
  file and the banks move beside their driving gate instead of to the
  middle of their loads, the core reset is an eight-way tree sized by level
  (five levels of buf_4 to buf_16 where `repair_design` had made a chain of
  nine, mostly buf_1), and setup is repaired once more after the hold
  repair of the global-route stage. Global routing reads +0.22 ns (FP5
  +0.011 ns), routing -0.090 ns before the ECO (FP5 -0.396 ns), and
  sign-off +0.134 ns (release 1.0 +0.097 ns, its rebuild +0.0045 ns).
  Recovery on the reset is +0.765 ns at slow (+0.54 ns on release 1.0's
  rebuild). The synthesis script stays: the other ABC script made the update
  file's logic 0.47 ns slower (Y1).
- **Liberty models that bound the block.** `write_timing_model` leaves the
  OCV derates out of the check arcs, subtracts clock latency from the
  resets' bounds, counts the output load twice and the input driver into
  every arc. `flow/model_checks.tcl` times every check arc again with the
  derates and takes the pin drive off the arcs, and a typical model was
  added, since sign-off judges the block at the typical corner too. In FP11
  `make views-compare`, part of `make signoff`, passed at slow, typical and
  fast (worst 10 ps optimistic, 9 ps pessimistic); release 1.0's models
  were up to 2.825 ns optimistic and fail the same check (V2, 26 items at
  slow). The models hold for a chip that drives every input as the block's
  SDC does, with an `sg13g2_buf_4`; the integration notes give the error
  with other drivers and the resets' constraints that a Liberty model
  cannot carry.
- **The kit's full DRC deck.** `signoff` leaves the extra rules out of any
  release of over 10,000 cells whatever `[decks] extra_rules` says, so `make
  signoff` runs its drc check a second time beside the release run, without
  the release bars, with the main and the extra rules (862). FP7's run found
  one Metal2 notch that the router had passed (a 5 nm jog on a pin's via
  stack); `flow/reroute.tcl` routed its net again after the second ECO
  round, as the `5_6_reroute` stage of 0fd5348's `Makefile`. FP8's layout with that net routed again passed the full deck
  (6,462 s). In FP11 the release run's drc passed; its run with the extra
  rules had written no marker in the parts that had ended (front, back,
  wells, extra1, extra2, extra3, extra5) when this release landed, and
  extra0 and extra4 were still running. Release 1.0's layout also passed
  the full deck.
- **The integration notes from the release's own views.** Every figure in
  `doc/integration.rst` comes from FP11: outline, pins, straps, arcs, pin
  loads, clock-tree paths, clock pin slews and model accuracy from its views
  through `make views-figures` (`runs/fp11_views_figures.txt`, the same report as FP9's views gave), the clock
  arrivals and scan chains from its checks and log, the rest from its
  `signoff` run.

Release 1.1 left open: the kit's full DRC deck on its layout (neither FP11's
nor FP13's run of it ended), fill and density, bank 3's two SRAM clock pins
at 0.161 ns of slew at slow, the models' input driver, capture-mode test and
memory test access, and the two mutant survivors.

## Release history

- **1.3** (this release; FP15 on 4ee7a16 and 59f91b4): the register
  request cleared with the acknowledge by the core reset (DR-23), with an
  assertion on `request_start` and a bench that resets under back-to-back
  writes, and a new layout with +0.264 ns of setup at sign-off that passed
  the kit's full DRC deck.
- **1.2** (FP14 on 36ec10f and 230892f): the register
  acknowledge cleared by the core reset (DR-22), a bench that sweeps core
  resets over the acknowledge, a new layout with +0.376 ns of setup at
  sign-off, and a stage that renames a net left with a port's name.
- **1.1** (FP11 on 0fd5348): the same RTL as 1.0, a flow whose
  layout repeats, the drain select closed at global route (+0.134 ns at
  sign-off), a reset tree, Liberty models that bound the block at slow,
  typical and fast with their compare in `make signoff`, the kit's full
  DRC deck in `make signoff`, and integration notes from the release's own
  views.
- **1.0** (60ed676; FP5 and FP6, record `runs/fp5_fp6_release_run.rst`):
  signed off with +0.097 ns of setup, but built in two steps (FP6 ran the
  second ECO round in FP5's checkout), its layout changed with the
  checkout's path (a clean rebuild gave +0.0045 ns), its Liberty models
  read the block up to 0.253 ns of setup, 0.237 ns of hold and 2.825 ns on
  the reset better than flat timing, and its release run left out the
  kit's extra DRC rules (a later run of them on its layout passed).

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
  first stage never reset. The core reset case sweeps `rst_n` over the
  acknowledge of a write and a read and fails on release 1.1's RTL. It
  also resets under a back-to-back write (63 points over the wait of the
  second request) and checks that the second write alone is applied, with
  its own address and data. On release 1.2's RTL it fails through the
  bridge's assertion on `request_start`, which sees only the second half of
  a `cfg_clk` cycle. Its check takes the clear as 512 cycles after `rst_n`
  rises, about four cycles short of the block's own clear, and it runs at
  three phases of `cfg_clk` to clk. The two survivors are:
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
starts from the first one's routed database; then a net left with a port's
name by the ECO's port buffers is renamed, `flow/port_nets.tcl`), fill and
GDS, the hand-off views
(`make views`) and their comparison with flat timing (`make
views-compare`), the whole `signoff` run (every check, both modes, every
corner), beside it a second `signoff` run of the drc check alone without the
release bars, and the project's own checks. `make signoff
SIGNOFF_FLAGS=--release` runs `signoff` with the release bars. On twelve
threads FP15 took 2 h 1 min to the GDS (40 min of it in detailed routing)
and FP14 2 h 37 min (1 h 9 min). FP15's views and their comparison then
took 9 minutes, the release run 17 and the own checks 11.
The drc run with the kit's extra rules took 99 minutes on release 1.0's
layout and 108 on FP8's (FP8's machine routed the block in 42 minutes);
on the machines of FP11 and FP13 its longest part, extra4, had not ended
after 2 h 45 min and 1 h 48 min (`runs/fp13_release_drc.rst`), and on
FP15's it took 1 h 53 min of the run's 1 h 57 min, so it sets the length of
`make signoff`. No density check is made.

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
against, written by `signoff run ... --record`, since release 1.3 on FP15's
database.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow's stages, in `build/orfs`; `make eco` and `make final` include the ECO's two rounds and the renaming of port-named nets after them |
| `make place-report`, `make cts-report`, `make grt-report`, `make route-report` | timing by unit at each stage and the pictures in `runs/`; `make grt-report` also lists the update file's nets that global routing detours |
| `make views` | the hand-off views from the routed database, with their check |
| `make views-compare` | the Liberty models at slow, typical and fast against flat timing at the same corner; fails on a port 20 ps optimistic or 0.1 ns pessimistic |
| `make views-figures` | the figures of the integration notes from the views and the final DEF: outline, pin map, supply straps, Liberty arcs, pin loads, clock-tree paths, clock pin slews in flat timing and model accuracy, into `build/views/figures.txt`; after `make views` and `make views-compare` |
| `make ir-report` | the flow's own static IR analysis on the final database, fed along the TopMetal1 pin straps |
| `make checks CHECK_ODB=... CHECK_STAGE=route` | the project's own checks on a database |
| `make signoff` | the flow to GDS, the views and their comparison, the whole `signoff` run with a second drc run beside it, and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |

`NUM_CORES` sets the thread count (8 by default; releases 1.2 and 1.3 were
built with 12). `build/` is where every
tool writes. It may be a link to a larger disk.
