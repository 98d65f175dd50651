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

The picture is FP6's routed block (`runs/`): the eight SRAMs in two columns
on the east side, banks 0 and 1 facing the upper channel, 6 and 7 the lower
one and 2 to 5 the central band, the logic in the west region and the
central band, Metal2 to Metal5 and the TopMetal1 straps of the grid.

## Status

The block is **signed off**: `signoff run signoff/enza_vox.toml --release`
on FP6's final database gave **SIGNOFF PASS** with 30 checks passed (frozen,
rebuilt, levels and faults do not apply to a flat block), and the project's
own checks passed. `signoff/pending` is empty. Setup at the slow corner is
met with +0.097 ns, hold with +0.046 ns, and DRC, LVS, antennas and routing
are clean. The kit's extra DRC rules were not run (`signoff` leaves them out
of a release of over 10,000 cells), and density was not checked, since fill
is left to the chip. The record of the release runs is
`runs/fp5_fp6_release_run.rst`.

RTL freeze is declared at commit af38dc9. From that commit on, an RTL change
needs a reason from a report, a review or a failing test, recorded in
`doc/design_review.rst` and in the run records. One change has been made
since: DR-21 gives each geometry set's origin words a clock gate of their
own, after FP2's clock-slew miss on that gated tree.

The block is flat, so the timing that `signoff` reports is the flat timing
of the whole macro: there is no lower level whose views it would combine.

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
run again on the same database. A clean clone of the release commit has not
been rebuilt end to end; at eight threads the flow repeated FP3's figures to
the last digit in FP5, up to the ECO.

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
  (`make views-compare` on FP6, integration notes, Model accuracy);
- capture-mode test, test patterns and memory test access, which the block
  does not have;
- the two mutant survivors below;
- a clean rebuild of the release commit end to end.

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
starts from the first one's routed database), fill and GDS, the hand-off
views (`make views`), the whole `signoff` run (every check, both modes,
every corner) and the project's own checks. `make signoff
SIGNOFF_FLAGS=--release` runs `signoff` with the release bars. On eight
threads the flow took 2 h 46 min to the GDS with one ECO round (FP5), the
second round 64 minutes (FP6), the views four minutes, the release `signoff`
run about 20 minutes and the own checks about 15. The release run leaves out
the kit's extra DRC rules for a block of over 10,000 cells, and no density
check is made. The views are written to `build/views/` and are not
committed: GDS, LEF, the scan-inserted netlist, SPEF (nominal and at the
slow and fast corners' factors), the SDC of each mode, and Liberty models
for the slow and the fast corner, each written in a session of its own with
one corner loaded, from the functional SDC without `set_driving_cell`.
`make views-compare` times the Liberty models against flat timing of the
block at the same corner; the integration notes (Model accuracy) give the
differences.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow's stages, in `build/orfs`; `make final` includes the ECO's two rounds |
| `make place-report`, `make cts-report`, `make grt-report`, `make route-report` | timing by unit at each stage and the pictures in `runs/`; `make grt-report` also lists the update file's nets that global routing detours |
| `make views` | the hand-off views from the routed database, with their check |
| `make views-compare` | the Liberty models against flat timing at the same corner |
| `make ir-report` | the flow's own static IR analysis on the final database, fed along the TopMetal1 pin straps |
| `make checks CHECK_ODB=... CHECK_STAGE=route` | the project's own checks on a database |
| `make signoff` | the flow to GDS, the views, the whole `signoff` run and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |

`NUM_CORES` sets the thread count (8 by default). `build/` is where every
tool writes. It may be a link to a larger disk.
