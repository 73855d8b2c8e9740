# Styrax-PSE

Styrax-PSE is the replay-protected page swap engine of a confidential-computing
GPU. It encrypts 4 KB pages evicted from GPU memory with AES-256-GCM, writes
them to a 256 MB host swap window, and decrypts and verifies them on return.
A version tree prevents replay: every page has a 28-bit version, sixteen
versions and a 64-bit MAC form a leaf block in host memory, and a 32-bit
counter for each of the 4,096 leaf blocks stays on chip. The block is built
in ASAP7 for 1.0625 GHz, as a top level (`pse_top`) holding four instances of
one hardened lane partition (`pse_lane`) and 17 SRAM macros.

![Top run 17 after routing, cells coloured by unit](runs/top_17_units.png)

The lane is signed off: lane run 17, an ECO of lane run 10's layout, gives
`SIGNOFF PASS pse_lane` (setup +3.97 ps, hold +3.07 ps, port skew 16.7 ps;
`runs/lane_14_port_sources.rst`). The top is not. Lane run 10 rebuilt the
lane with the two fixes that fault injection called for in its redundant
tag check; its ECOs then met the port skew by feeding each late group of
port registers from the free-tree net whose clock lands nearest the mean
(lane run 15), and setup by threshold swaps on the extracted route
(lane runs 16 and 17). Top run 13, a layout of the RTL before the
tx path's and core reset's last changes, had zero overflow and zero router
markers, and sign-off passed its structure, crossings, macros, LVS, RTL comparison, routing and
IR checks, but setup missed by 259.2 ps and hold by 122.9 ps
(`runs/top_07_pass3.rst`). Its extraction showed that the top's clock tree
had been balanced on a wire estimate two to three times too fast; top runs
14 and 15 estimate with the platform's clock wires, and top run 15 carries
the core reset's copies per lane and the launcher's select flops
(`runs/top_08_clock_wires.rst`). Top run 16 builds the tree on SLVT
buffers, bounds the resets from their pins rather than from the
registers' mean clock arrival, and balances the clock leaves again on the
global route's parasitics (`runs/top_09_balance.rst`). Top run 17 holds
the specification's frozen outline in the floorplan script, gives each
copy of the core reset a whole two-flop synchronizer, places the clock
balance's delay chains at their registers and brings `reg_clk`'s
registers to `clk`'s mean. Routed and read by sign-off, it misses setup
by 153.0 ps (1,730 endpoints, TNS -51.6 ns, against -205.2 ps and 2,210
for top run 16) and hold by 78.1 ps at FF; crossings and the die goal now
pass, the port-register skew falls to 64.0 ps (4 of 1,815 over), and the
register port's shift hold misses are gone; the `levels` check fails
because the lane's sign-off run predates the common reset files
(`runs/top_10_frozen_outline.rst`). Every miss stands in `signoff/pending`
with its figure and cause.

Latest (commit after c5a0b65, `runs/top_11_footprint_eco.rst`): the top's
ECO now changes cell flavours only. On top run 17's final database it gives
setup -86.0 ps (238 endpoints) and hold -81.5 ps at sign-off, the best top
figures so far, not signed off. Top run 18 (tree balancing buffers at their
registers) read -141.5 ps and -126.7 ps after the same ECO, and its routing
check failed. The lane's sign-off was run again on the present files
(`SIGNOFF PASS pse_lane`, also with `--release`), and the top's `levels`
check now passes. Stepping B's patch search passes on top run 17's final
netlist (15,978 endpoints, none differing); B is not routed or signed off.

## Targets and results

The targets are the specification's. Each figure names the run that made
it (records in `runs/`). Lane figures come from the lane's sign-off runs
(`runs/lane_10_rebuild.rst`, `runs/lane_14_port_sources.rst`,
`runs/lane_17_signoff.txt`, `runs/signoff.csv`). Top figures come from top
run 17's final stage, read by `signoff run signoff/pse_top.toml -D
stage=final` with every check but mutants, coverage, gatesim and drc
(`runs/top_10_frozen_outline.rst`); top run 17 ran from the files of
commit 65294dc (its synthesis to tree stages from 75f08b3, whose later
commits change only the global-route stage's clock script and the ECO).
Lane run 15 ran the
ECO script of commit 7398a62 and lane run 17 that of commit df9cb53 (its
swap step as fixed in commit 0dfeda7, run by hand on the ECO's database)
on lane run 10's final database (built from the files of commit dd8c268). SRAM timing rests on typical-only views, so every figure that
involves an SRAM is an estimate.

| Target | Goal | Lane (run 17, sign-off, PASS) | Lane (run 15, sign-off) | Top (run 17, final stage, sign-off) |
|---|---|---|---|---|
| Clock | 1.0625 GHz (941.2 ps) | met | not met (setup -21.0 ps) | not met |
| Setup at SS, func | >= 0 | +3.97 ps | -20.96 ps (3 SRAM address inputs) | -153.0 ps, 1,730 endpoints; shift -94.8 ps |
| Hold, every corner | >= 0 | +3.07 ps at FF | +3.07 ps at FF | -78.1 ps at FF, 865 endpoints; shift -78.1 ps |
| Global-route overflow | 0 | 0 | 0 | 0 |
| DRC | 0 | 0 | 0 | router 0 violations; sign-off's deck not run |
| Slew and capacitance | Liberty and SDC limits | met | met | 114 slew pins over; capacitance met |
| LVS, structure, RTL comparison | pass | pass | pass | pass |
| Crossings | pass | pass | pass | pass (items; its pending row removed) |
| Port-register skew | <= 47 ps | 16.7 ps (0 of 571) | 16.7 ps (0 of 571) | 64.0 ps (4 of 1,815) |
| Clock-pin slew at TT | <= 60 ps | 42.1 ps | 42.1 ps | 341.4 ps (356 pins) |
| Clock budget (spec 9.4) | insertion <= 600 ps flat | lane tree 359.5 ps mean at SS | lane tree 359.5 ps mean at SS | registers 818.0 ps mean at SS after the tree (run 17) |
| Static IR drop | 1.0% lane, 2.0% top | pass | pass | pass |
| Power (bench workload) | reported | 24.25 mW | 24.24 mW | 155.43 mW |
| Die area | <= 17,885 um2 lane, 190,340 um2 top | 17,885 | 17,885 | 190,339 |
| Cells | at most 61,500 lane, 75,000 top | 41,467 (sign-off count) | 41,467 | 52,833 synthesized |
| `block_cycles` (lane bench) | <= 15 | 15 | 15 | -- |
| `swap_mbps` (top bench) | >= 4,400 | -- | -- | 4,492 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass | pass | 23 (pending), 18 |

Lane run 17 is the lane's sign-off (`SIGNOFF PASS pse_lane`, 29 checks
passed). Its hold at FF (+3.07 ps) is below the 4 to 6 ps that flat timing
may take from a block's hold, so the top's flat reading may still find
misses inside the lanes. `build/pse_lane/eco.*` holds lane run 17; its
views for the top were not written this session.

## RTL freeze

The RTL is frozen as of commit 8c6a027. After it, an RTL change needs a
reason from a report, a review or a failing test. Eight changes have been
made since, each with its reason:

| Change | Reason |
|---|---|
| The lane's test entry clears both page tags held for the unload (`lane_ctrl.sv`) | the key test with the entry in the tag unload showed 33 tag bits against interface section 9 |
| The key port registers its clear ahead of the slot gates (`top_key_port.sv`) | top run 9: the core reset reached the gates' enables through 700 ps of fan-out |
| The skid buffers' main registers load through their data path, the skid gates take flop enables (`top_port_skid.sv`, `top_lane_skid.sv`) | top run 9: AXI and lane-bus inputs reached clock-gate enables |
| The tag check compares its two copies again in the decision cycle (`tag_check.sv`) | lane fault injection: a second-copy result flipped in that cycle misreported 16 good pages as `PAGE_TAG` or `LEAF_MAC` |
| Every `FAULT` status raises the lane's fault output (`lane_ctrl.sv`) | lane fault injection: a decision stuck between release and withhold gave `FAULT` without the fault output in 18 jobs |
| The core reset has a whole two-flop synchronizer for the hub and for each lane (`reset_sync.sv`, `reset_stage.sv`, `pse_top.sv`) | top run 13: the reset flop stood 614 um from lane 3 (-63.6 ps after the tree); top run 16's sign-off: the copies' shared first stage fed five flops, and crossings wants it to feed one |
| The launcher registers its key-read select and a one-hot bus select (`top_launcher.sv`) | top run 13: -46.3 and -45.2 ps after the tree on the rx lane-bus stages |
| The tx path registers the order table's request and the write page requests a cycle ahead, and selects the host W data by the write state alone (`top_tx_path.sv`) | top run 13 sign-off: -259.2 ps (tx_state to the order table), -118.3 and -109.0 ps (AW requests), -111.8 ps (W data) |

Both changes of the tag check leave fault-free operation as it was, so both
benches pass on the changed RTL against the reference model
(`block_cycles` 15, `swap_mbps` 4,492), and all 1,650 jobs of the lane's
fault-injection runs pass (`make own-lane-faults`, `doc/verification.rst`
section 8).

The frozen outline is given once in the specification, section 10.

| Level | Die | Core |
|---|---|---|
| `pse_lane` | 104.976 x 170.370 um (17,884.8 um2) | 102.816 x 168.210 um (17,294.7 um2) at 46% |
| `pse_top` | 514.944 x 369.630 um (190,338.8 um2), notch corner at (308.988, 240.300) | 159,899.8 um2 without the notch at 54% |

## Status

Closed:

- The lane: `SIGNOFF PASS pse_lane` on lane run 17 (ECO of lane run 10's
  layout, `runs/lane_14_port_sources.rst`, `runs/lane_17_signoff.txt`).
- Top crossings and die goal: with a whole two-flop synchronizer for each
  core reset copy and the frozen outline held by the floorplan script, both
  pass on top run 17's final stage (`runs/top_10_frozen_outline.rst`).
- Specification (`doc/`) with the clock budget of the hierarchy (section
  9.4) and the frozen outline, review table with the clock-budget rows,
  protocol models (`make model`).
- RTL of both levels at full size, frozen with the changes above. Both
  testbenches pass; coverage and lane mutants meet their bars; the
  four-state simulation passes. Fault injection into the lane's redundancy
  (five runs, 1,650 jobs) and a top run with a lane reporting `FAULT` pass
  as own checks (`make own-lane-faults`, `make own-top-fault`), and each
  fails on its bad input.
- Own checks added: the compare-to-enable reserve (`scripts/compare_enable.sh`,
  +374.7 ps on top run 10's netlist), the clock budget at SS, TT and FF in
  the clock report, the layout picture by unit
  (`scripts/layout_picture.sh`). Flat timing now annotates every loaded
  driver (the 2,485 drivers without parasitics drive nothing).
- Sign-off configuration of the top: an `[[allow]]` entry for each constant
  output and unread input, each naming its interface section, and
  `[[crossing]]` entries for the register port; in shift the two clocks are
  one tester clock (interface section 9).
- The top's RTL timing changes after the freeze are proved cycle-exact
  against the frozen RTL (`scripts/rtl_equiv.sh`, `make own-rtl-equiv`, in
  CI), by property-directed reachability for both skid buffers at every
  width in use, the key port in functional operation, the launcher and the
  reset synchronizer with every copy against the frozen output, and by
  ABC's `dprove` from the post-reset state for the tx path's order-table
  and write-request flops and its W data select.
  `pse_top` itself, which the proof cannot elaborate with its lanes, must
  equal the frozen text once the reset copies are folded back. The key
  port is not cycle-exact across a test entry (`doc/handover.rst`,
  section 3.6).
- Hand-off views (`make views`, `flow/views.mk`): GDS, LEF, netlist,
  Liberty at SS, TT and FF each in a session of its own, the extraction
  under each corner's name and the SDC of each mode, for `pse_lane`,
  `pse_top` and `pse_top_b`. Written and checked for the lane only; the
  top's and stepping B's fail plainly while their ECO databases are
  missing. The lane's own timing views had read the SDC before the
  extraction, which left every output arc about 25 ps early at SS; fixed.
- Integration note (`doc/integration.rst`) and handover note
  (`doc/handover.rst`), with the cells that need a signed-off top left to
  be filled from the release run.

Open, each listed in `signoff/pending`:

- Top: setup -153.0 ps (1,730 endpoints, TNS -51.6 ns) and hold -78.1 ps
  at FF at the final stage of top run 17 (top run 16: -205.2 and -76.9 ps).
  Its worst paths carry the host read beat and its two-bit read ID into the
  lane stages of both paths; a one-hot copy of the ID for the lane selects
  is the next RTL change to try and has not been made. Slew: 114 pins over
  at SS. The routed database's ECO now sets the flow's dont-use list and,
  at the top, routes every signal net again: run on top run 16 without
  them it read -849.0 ps after extraction (HB1xp67 cells buffering long
  wires, and new nets detoured by the incremental global route). Its
  full-reroute form, run on top run 17, routed clean but read -321.8 ps
  and -95.0 ps hold on its own extraction, worse than the final stage, so
  its database is not used. Its reading of -1,016.7 ps after stepping
  its hold cells down was a stale figure of `report_worst_slack` after the
  master swaps; the worst path read -150.2 ps there, and the ECO now reads
  its worst path instead. Its extraction shows where the -321.8 ps came
  from: legalized with every other cell locked, its new cells moved up to
  41.8 um from their loads, and the order table's completion page register
  took its clock 55 ps earlier once the clock-slew step had made its
  balancing buffer a BUFx6f SLVT (a BUFx4 LVT before)
  (`runs/top_10_frozen_outline.rst`).
- Top levels: top run 17's sign-off read a lane sign-off run older than the
  common reset files, which no lane module instances. The lane's sign-off
  has since been run again on the present files (`SIGNOFF PASS pse_lane`,
  29 passed, and `SIGNOFF PASS` with `--release` too,
  `runs/lane_17_release.txt`); the top's has not been run against it yet.
- The clock budget: the top's registers reach about one period of
  insertion at SS (942.3 ps mean in top run 15, 848.2 ps at global route
  in top run 16 on SLVT buffers, 664.7 to 957.9 ps extracted in top run 13)
  against at most 600; the top's free tree runs eight to
  nine buffers deep on wires that detour, and the tree's balance sits on
  top of it.
- Top clocks: port-register skew 64.0 ps at SS (4 of 1,815 over) and
  clock-pin slew 341.4 ps at TT on 356 pins of the order table's registers
  (top run 17): 209 of the slow pins hang on the tree stage's balancing
  buffers (BUFx4 LVT), placed at their leaf's driver up to 35 um from
  the registers, and 65 on the global-route balance's BUFx4 chains, which
  stand at their registers' centre; the tree stage's buffers need that
  placement, and both a stronger cell where the registers spread. Flat
  timing (`make own-flat-timing`, now with the top sign-off's own
  constraints) on top run 16 and lane run 17 gives the top's own figures.
- Top mutants: 23 of 30 caught (26 needed); the survivors change nothing
  visible at the ports (`doc/verification.rst` section 5.2).
- Stepping B: the patches, bench cases, model switch and protocol runs are
  in `eco/`. The patch is now a correction of stepping A's logic
  (`eco/stepb_correction.sv`) whose A signals are found in the routed
  netlist by their function, equivalent to B's own synthesis by ABC `cec`
  with register states, macro outputs and input ports free, and a wrong
  correction is refused (`make pse_top_b-patch-bad`). On top run 17's
  final netlist (present RTL) the patch search compares 15,978 endpoints,
  none differing, and inserts 280 cells, three of them flops; placed on
  that database without extraction or routing, the patch added 281 cells
  and moved none, and the placed netlist passes the same check. Before,
  the search left each kept reset synchronizer's output undriven and read
  every macro bus output as 0, which refused the patch there (1,863 of
  17,298 endpoints differing) and left the logic behind the macros
  unchecked. On top run 13's final database the first patch
  read -501.2 ps, since B compared against the order table's read-port word
  before its register; a lent admission now compares the word in an
  admission state of its own (three flops, 291 cells inserted, 0 moved),
  and setup there reads -259.17 ps, stepping A's own figure
  (`doc/handover.rst`, section 4.1). The ECO area lies 60 to 85 um east
  of the order-table registers that B changes, which costs about 430 ps of
  unbuffered wire with placement parasitics. Not routed, no sign-off, no
  release.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, `common/` wrappers, `models/` of the SRAM macros |
| `tb/` | self-checking testbenches of both levels |
| `model/` | reference model (Python) and Murphi protocol models |
| `flow/` | constraints by mode and the OpenROAD-flow-scripts settings and hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table and records |
| `eco/` | stepping B as patches of `rtl/`, `tb/` and `model/`, and its make targets |
| `tests/` | unit benches, vectors (`cases/` written here, `fixtures/` typed from published documents) |

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the model tests, the
unit benches, the four-state simulation, the lane and top fault-injection
runs, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through placement, `signoff run --early` at both
levels, the floorplan check at the lane, the proof of the RTL changes
against the frozen RTL and the own checks' bad inputs.

`make signoff` rebuilds both levels from a clean checkout to the GDS after
the timing ECO, writes their views, runs `signoff run` at each level and the
project's own checks (`scripts/level_checks.sh`, SLVT share, flat timing),
and fails if any of them fails. It does not yet build stepping B. The own
checks are `make own-checks`: four-state simulation, lane and top fault
injection, the proof of the RTL changes, SLVT share, compare-to-enable
reserve, flat timing and each check's bad input; `scripts/clock_report.sh`
reads the clock budget and `scripts/layout_picture.sh` draws a level by
unit. Other targets: `make model` (Murphi, outside CI), each flow stage as
`LEVEL-STAGE` (synth, floorplan, place, scan, cts, grt, route, final, eco),
`LEVEL-views` (the lane's views that the top reads), `make views` (the
hand-off views of every level, from its ECO stage), and the stepping-B
copies, bench, mutants and protocol runs (`make stepb-rtl`, `stepb-bench`,
`stepb-mutants`, `stepb-model`, `stepb-bad-inputs`), which apply the
patches of `eco/` to a copy in `build/stepb`, and its ECO
(`pse_top_b-synth`, `pse_top_b-patch`, `pse_top_b-patch-bad`, `pse_top_b-eco`,
`pse_top_b-eco-check`).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys (`sby`) with Yosys's ABC, Verilator 5, Icarus
Verilog, Python 3.11, and `rumur` (Debian
package) for `make model`. `build/` is a work folder that the flow fills.
