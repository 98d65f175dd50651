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

The picture is FP3's routed block (`runs/`): the eight SRAMs in two columns
on the east side, banks 0 and 1 facing the upper channel, 6 and 7 the lower
one and 2 to 5 the central band, the logic in the west region and the
central band, Metal2 to Metal5 and the TopMetal1 straps of the grid.

## Status

The block is **not signed off**. FP3, the closing run (`make signoff
SIGNOFF_FLAGS=--release` in a clean clone, record `runs/fp3_closing_run.rst`),
gave SIGNOFF FAIL with 26 checks passed, DRC, LVS, equivalence, gate-level
simulation, crossings, IR drop, power and hold among them. Its one real
miss is setup at the slow corner: -0.338 ns on 10 of 16,848 endpoints
(TNS -1.46 ns), all in the update file's drain-select loop, where gates
with no larger size drive long nets in the update file's fence. The
electrical and clock checks failed only because their pending rows stood
while nothing failed under them (the rows are removed since), and the
record check lacked four figures that the partial record run had not
written. `signoff/pending` holds the setup row with its figure and cause.

Since FP3 the ECO stage gives such weak drivers a buffer of their own and
keeps 0.12 ns of setup in hand (record `runs/fp3_closing_run.rst`, R10 and
FP4); no sign-off run has read that change yet.

RTL freeze is declared at commit af38dc9. From that commit on, an RTL change
needs a reason from a report, a review or a failing test, recorded in
`doc/design_review.rst` and in the run records. One change has been made
since: DR-21 gives each geometry set's origin words a clock gate of their
own, after FP2's clock-slew miss on that gated tree.

The block is flat, so the timing that `signoff` reports is the flat timing
of the whole macro: there is no lower level whose views it would combine.

| target (Enza-VOX requirements) | figure | measured | run |
|---|---|---|---|
| core clock 117.5 MHz at the slow corner with 5% OCV, 0.25 ns uncertainty | worst setup slack >= 0 | -0.338 ns, 10 of 16,848 endpoints, TNS -1.46 ns, the update file's drain-select loop (FP2: -2.30 ns, 257 endpoints) | FP3, `signoff` slack |
| hold, 50 ps uncertainty, every corner, both modes | worst hold slack >= 0 | +0.040 ns at worst | FP3, `signoff` slack |
| configuration clock 50 MHz, asynchronous | every crossing listed and of its scheme | request and acknowledge synchronised, holders qualified; reset synchronisers | FP3, `signoff` crossings |
| port budgets (det 5.5 ns, geo 3.4 ns, vox 3.8 ns, cfg 10 ns) | met from the mean clock arrival | in both modes' SDC from the mean arrival; no failing path starts or ends at a port | FP3, `signoff` sdc and slack |
| port registers near the mean clock arrival | within 0.5 ns | -0.131 to +0.214 ns at slow, -0.058 to +0.132 ns at fast; mean insertion 2.884, 1.852 and 1.286 ns at slow, typical and fast | FP3, `make clock-skew`, `make views` |
| clock pins | slew within 150 ps | worst 0.144, 0.089 and 0.069 ns at slow, typical and fast | FP3, `signoff` clocks |
| modes func and scan shift at 25 MHz, full scan, clock gating | eight chains | 8 chains (6 of 1,162 flops, 1,163 and 63) shift in exactly their length; 78 clock gates | FP3, `make scan-shift` |
| outline, fixed at the RTL freeze | die 4,250,000 to 4,253,000 um2 | 2,434.56 x 1,746.36 um die (4,251,618 um2), core 2,414.4 x 1,723.7 um, 1.40:1 | FP3, `signoff` goals, `make ci-flow` floorplan check |
| utilization, cells and macros over the core | | 59.6% (cells 30.7%, SRAMs 29.0%) | FP3, `make utilization` |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | layers | signals Metal2 to Metal5, Metal1 rails, TopMetal1 straps and Metal5 straps over the SRAMs | FP3, `signoff` routing |
| static IR drop within 3% per rail | 3% | within the limit, fed along the 32 TopMetal1 pin straps of each rail as the chip's TopMetal2 grid would feed them; the flow's own analysis with the kit's resistances and the vectorless power reads 2.38% (record I1) | FP3, `signoff` ir |
| power | | 67.5 mW at the typical corner on the workload | FP3, `signoff` power |
| routing, DRC, LVS, antennas | clean | clean. The DRC deck ran without the kit's extra rules, which `signoff` leaves out of a release of over 10,000 cells, and density was not checked: the block has no metal fill, and fill and density are left to the chip | FP3, `signoff` routing, antenna, lvs, drc |
| throughput on the flight-line workload | at least 1.6 a cycle | 1.9917 detections a cycle | FP3, `signoff` bench |
| update file entries | 16 to 32 | 16 | |
| one-cycle search and merge, one-cycle bank forward (requirement 9) | slack >= 0 at the slow corner | +0.048 ns from the lanes' key registers into the entries, bank forwards +0.054 ns and more | FP3, `make requirement9` |
| update file's flops in one region | at most 15% of the core | 8.2% | FP3, `make requirement9` |
| cells | the requirements' estimate of about 33,000 placed, corrected in the specification (Sizing) to about 72,000 synthesized and 83,000 placed; sign-off holds synthesized cells to 1.5 times its `cells` limit of 66,000 | 72,080 synthesized (a pass of the size check), 84,793 placed | FP3, `signoff` size, `make utilization` |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | `signoff` coverage, in CI |
| sign-off | SIGNOFF PASS | not signed off: FP3 gave SIGNOFF FAIL (26 passed), see `signoff/pending` | FP3 |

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
the ECO stage (`make eco`: on the extraction at sign-off's capacitance
factor of each corner, scan port buffers, clock pin buffers, setup by
sizing, buffers for weak drivers, slew and load repair and setup by
buffering, hold, then routing of the touched nets), fill and GDS, the
hand-off views (`make views`), the whole `signoff` run (every check, both
modes, every corner) and the project's own checks. `make signoff
SIGNOFF_FLAGS=--release` runs `signoff` with the release bars. In FP3 the
flow took 2 h 47 min on eight threads, the views about six minutes, the
release `signoff` run about 21 minutes and the own checks about 15. The
release run leaves out the kit's extra DRC rules for a block of over 10,000
cells, and no density check is made. The views are written to `build/views/`
and are not committed: GDS, LEF, the scan-inserted netlist, SPEF (nominal
and at the slow and fast corners' factors), the SDC of each mode, and
Liberty models for the slow and the fast corner, each written in a session
of its own with one corner loaded, from the functional SDC without
`set_driving_cell`. `make views-compare` times the Liberty models against
flat timing of the block at the same corner; the integration notes (Model
accuracy) give the differences.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow's stages, in `build/orfs`; `make final` includes the ECO |
| `make place-report`, `make cts-report`, `make grt-report`, `make route-report` | timing by unit at each stage and the pictures in `runs/`; `make grt-report` also lists the update file's nets that global routing detours |
| `make views` | the hand-off views from the routed database, with their check |
| `make views-compare` | the Liberty models against flat timing at the same corner |
| `make ir-report` | the flow's own static IR analysis on the final database, fed along the TopMetal1 pin straps |
| `make checks CHECK_ODB=... CHECK_STAGE=route` | the project's own checks on a database |
| `make signoff` | the flow to GDS, the views, the whole `signoff` run and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |

`NUM_CORES` sets the thread count (8 by default). `build/` is where every
tool writes. It may be a link to a larger disk.
