# Enza-VOX

Enza-VOX is the Geiger-mode coincidence voxelizer of an airborne lidar
processor. Two projection lanes map each detection to a voxel of a
512 x 512 x 64 grid, an update file of flops merges hits on the same voxel,
and eight bank units count hits per voxel in a hash table held in eight
two-port 512x32 SRAMs. After a programmed number of frames a sweep reads and
clears the table and emits every voxel whose count reaches the threshold of
its height layer. The block is one flat IHP SG13G2 hard macro, closed at
117.5 MHz at the slow corner.

![Placed layout](runs/placement.png)

The picture is placement P11 (`runs/`), the committed RTL: the eight SRAMs in two columns of
facing pairs, the update file's fence beside the lanes in the west region, and
the cells coloured by density.

## Status

The design is **not signed off**. It is placed within the trial's timing
bound, its clock tree is built and it routes globally with no overflow, but setup
misses on the lanes' ray product after the tree, detailed routing, the layout checks, the hand-off views and the full `signoff`
run are still open, and RTL freeze has not been declared. Every known miss is
listed in `signoff/pending` with its figure and cause. The runs P1 to P11, C1
to C5 and G1 to G3 were made while the RTL was still changing, and each record
in `runs/` names its netlist.

| target (Enza-VOX requirements) | figure | measured | run |
|---|---|---|---|
| core clock 117.5 MHz at the slow corner with 5% OCV, 0.25 ns uncertainty | worst setup slack >= 0 | -0.28 ns placed (trial bound -0.43 ns), -0.61 ns after the clock tree, -2.40 ns on global-route parasitics, all on the lanes' ray product and, at global route, the update file | P11, C5, G3 (committed RTL) |
| hold, 50 ps uncertainty, slow and fast corners | worst hold slack >= 0 | +0.02 ns at both corners after the clock tree, with 778 delay cells mostly at the SRAM inputs | C5 |
| configuration clock 50 MHz, asynchronous | crossings bounded | request, acknowledge and held data bounded to 8.51 ns, hold cut, each with its reason | `signoff --early`, P6 |
| port budgets (det 5.5 ns, geo 3.4 ns, vox 3.8 ns, cfg 10 ns) | against the mean clock arrival | in both modes' SDC; port registers within 0.16 ns of the mean (limit 0.5 ns) | `signoff --early`; C5 |
| modes func and scan shift at 25 MHz, full scan, clock gating | eight chains | 8 chains (seven of 1,136 or 1,137 flops on clk, one of 63 on cfg_clk) shift correctly; 76 clock gates | `make scan-shift` on P10 |
| outline about 1.4:1 at 54% starting utilization | 1.4, 54% | 1.40, 54.0% at the floorplan; 56.0% placed | P6, P10 |
| edges: det west, vox east, geo, cfg, clocks south, scan north | sides | all ports on their sides, clk in the middle of the south edge | `check_floorplan.py`, P6 |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | layers | signals Metal2 to Metal5, grid on Metal1 rails, TopMetal1 straps and Metal5 straps over the SRAMs, nothing on TopMetal2 | `check_floorplan.py`, P6 |
| static IR drop within 3% per rail | 3% | not measured yet | |
| routing | no overflow, no DRC | global routing with no overflow; the first detailed route left 21,488 violations on Metal2 after two passes and was stopped | G2, G3, R1 |
| throughput on the flight-line workload | at least 1.6 a cycle | 1.9917 detections a cycle | bench `workload`, commit 376a1bc |
| update file entries | 16 to 32 | 16 | |
| one-cycle search and merge, one-cycle bank forward (requirement 9) | slack >= 0 | +0.097 ns and +1.55 ns placed | `make requirement9` on P10 |
| update file's flops in one region | at most 15% of the core | 8.4% as placed | `make requirement9` on P10 |
| cells | about 33,000 placed, ceiling 66,000 | 56,673 logic cells, 77,346 placed instances with buffers, ties and scan | `make utilization` on P10 |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants pass; the rest not run | commit 376a1bc |
| hand-off views (GDS, LEF, Liberty, netlist) | one clean run | not produced | |

## Verification

- The self-checking testbench (`tb/`) has twelve runs, written from the
  specification and reading only the ports: the flight-line workload, merges,
  probing, the grid, back-pressure, geometry swaps, sweeps, windows, each reset
  alone, the registers, and the model-checking scenarios. They pass on the RTL
  through `signoff` in about 15 s of runs. The bench's SRAM model returns
  random data for a read that meets a write of the same word.
- Coverage reaches 100% of lines and 98.8% of branches, and 28 of 30 drawn
  mutants and 20 of 20 control mutants are caught (commit 21ab52e). The two
  survivors are lost resets that no port can show: the first stage of the
  configuration reset synchronizer, whose loss only moves the release by one
  `cfg_clk` edge, and the update file's drain-select register, which every
  reset of at least two clock edges reloads with zero.
- The bank pipeline and the update file's merge against drain are
  model-checked in Murphi (`make model`, and the model-checking note in `doc/`).
- The reference model (`model/`) reproduces the expected voxels of the
  workload, and its 23 unit tests use hand-worked values.
- Own checks (`checks/`): a four-state Icarus run with no unknown control
  output after either reset, a scan shift through all eight chains of the
  placed netlist, the requirement-9 report and utilization.

Not run yet: gate-level simulation, equivalence, the crossings and structure
checks of the final netlist, timing with extracted parasitics, power, IR drop,
DRC and LVS. They need the routed database.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `enza_vox` |
| `tb/` | self-checking top-level testbench and the SRAM's model for it |
| `model/` | Python reference model, workload generator, throughput estimate, Murphi models |
| `tests/cases/` | the flight-line workload, generated by `model/workload.py` |
| `flow/` | constraints by mode, ORFS configuration, floorplan generator and Tcl hooks, flow checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
it judges the RTL, the bench, the netlists and the layout against
`signoff/enza_vox.limits.toml`. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with its slang
front end, Verilator, OpenROAD, KLayout and Python 3. `make model` needs
Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests and workload check, `signoff` lock, design, bench, mutants and coverage, and the flow through global placement with its checks and sign-off's early run |
| `make model` | runs the Murphi models (outside CI, about four and a half minutes) |
| `make bench` | the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow's stages, in `build/orfs` |
| `make signoff` | the flow to GDS, the whole `signoff` run and the project's own checks (not yet run to completion) |

`build/` is where every tool writes. It may be a link to a larger disk.
