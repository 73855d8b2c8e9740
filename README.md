# Styrax-PSE

Styrax-PSE is the replay-protected page swap engine of a confidential-computing
GPU. It encrypts 4 KB pages evicted from GPU memory with AES-256-GCM, writes
them to a 256 MB host swap window, and decrypts and verifies them on return.
A version tree prevents replay: every page has a 28-bit version, sixteen
versions and a 64-bit MAC form a leaf block in host memory, and a 32-bit
counter for each of the 4,096 leaf blocks stays on chip. The block is built
in ASAP7 for 1.0625 GHz, as a top level (`pse_top`) holding four instances of
one hardened lane partition (`pse_lane`) and 17 SRAM macros.

![Top run 20 after routing, cells coloured by unit](runs/top_20_units.png)

## Sign-off state

Neither stepping of the top is signed off. The lane is. The present
layouts are listed below.

| Level | Database | Sign-off | Verdict |
|---|---|---|---|
| `pse_lane` | lane run 17 (ECO of lane run 10), rebuilt from empty as lane runs 18 and 19 with the same figures | `runs/lane_17_signoff.txt`, `runs/lane_17_release.txt` (`--release`), `runs/lane_19_signoff.txt` | `SIGNOFF PASS` |
| `pse_top`, stepping A | top run 20's ECO stage (files of commit 0b4ced1) | every check but drc, mutants, coverage and gatesim (`runs/top_20_signoff.txt`, `runs/top_13_port_mends.rst`): 22 pass | `SIGNOFF FAIL`: slack, clocks, electrical |
| `pse_top_b`, stepping B | ECO route 5 on top run 20's ECO stage (files of commit 92cbb97) | every check but drc, coverage, mutants and gatesim, with `--record` (`runs/stepb_05_signoff.txt`, `runs/stepb_05_eco.rst`): 23 pass, frozen, equivalence, LVS, routing and IR among them | `SIGNOFF FAIL`: slack, clocks, electrical; record failed only on a pending row that the run's own record made obsolete, removed since |

Each miss stands in `signoff/pending` with its best figure on these
layouts, its cause and its attempts. Stepping B's setup miss has had three
routed attempts (ECO routes 3, 4 and 5), and route 5 is the worst of them
by setup (`runs/stepb_05_eco.rst`). The present files change stepping B's
patch and ECO script for a sixth route (`runs/stepb_06_patch.rst`), which
has not run: its input, top run 20's ECO database, has to be rebuilt from
the committed files first. The last finished layout of stepping B is route
5, made by the files of commit 92cbb97. The figures do not come from one `make
signoff` of one commit: no run of `make signoff` has finished. In an empty
build folder the commands of its first steps were run one by one, since
each skips a stage whose inputs are unchanged by content: `make
pse_lane-eco` (lane flow 3 h 56 min, its ECO 2 h 39 min, both on the flow
files of commit 1279e52, equal to the present ones), `make
FLOW_VIEW_STAGE=eco pse_lane-views`, and `make pse_top-eco`, which was
in detailed routing when these files landed. Its tree stage took 1 h 0
min and its global route 1 h 26 min, with no overflow and the setup
repair ending at -93.8 ps (TNS -24.8 ns, 2,385 endpoints), top run 20's
figures at that stage. It is to be top run 20 rebuilt, route 6's input. The lane's rebuild was read by
`signoff run signoff/pse_lane.toml` as lane run 19: `SIGNOFF PASS`, with
every figure of lane runs 17 and 18 (`runs/lane_19_rebuild.rst`). `make signoff`
itself has not started. In earlier runs the top's layout took about five
hours, and stepping B and the sign-off runs about three more. `signoff run
--release` was run for the lane only, and the top's drc check (about two
hours) has not been run on any layout since top run 10.

The scripts and patches of the earlier ECO routes are in the history, not
in the build: routes 1 to 3 ran those of commit 76f2e64 and earlier, route
4 those of commit f31df73 and route 5 those of commit 92cbb97
(`runs/stepb_01_eco.rst` to `runs/stepb_05_eco.rst`).

## Targets and results

The targets are the specification's. Each figure names the run that made
it (records in `runs/`). Lane figures come from lane run 17's sign-off
(`runs/lane_14_port_sources.rst`, `runs/lane_17_signoff.txt`,
`runs/signoff.csv`): lane run 17 ran the ECO script of commit df9cb53 on
lane run 10's final database, built from the files of commit dd8c268.
Stepping A's figures come from top run 20's ECO stage, read by sign-off
with every check but drc, mutants, coverage and gatesim
(`runs/top_20_signoff.txt`). Stepping B's come from ECO route 5 on that
database, read by sign-off with every check but drc, coverage, mutants and
gatesim (`runs/stepb_05_signoff.txt`). Mutant figures come from `signoff
run --only design,bench,mutants` on each stepping's present RTL. SRAM
timing rests on typical-only views, so every figure that involves an SRAM
is an estimate.

| Target | Goal | Lane (run 17, PASS) | Stepping A (top run 20) | Stepping B (ECO route 5) |
|---|---|---|---|---|
| Clock | 1.0625 GHz (941.2 ps) | met | not met | not met |
| Setup at SS | >= 0 | +3.97 ps | func -53.4 ps (105 endpoints, TNS -1.64 ns); shift -134.0 ps (334) | func -481.4 ps (909 endpoints, TNS -109.7 ns); shift -304.7 ps (855); func at TT -176.4 ps (109) |
| Hold, every corner | >= 0 | +3.07 ps at FF | -101.6 ps at FF (557 endpoints), -92.3 ps at TT, -78.0 ps at SS | -106.4 ps at FF (645 endpoints), -94.9 ps at TT, -80.5 ps at SS |
| Global-route overflow | 0 | 0 | 0 | -- |
| DRC | 0 | 0 | router 0 violations; sign-off's deck not run | router 0 violations; sign-off's routing check 0; deck not run |
| Slew and capacitance | Liberty and SDC limits | met | 192 slew pins over at SS; capacitance met | 294 slew pins over at SS; one output at 23.08 fF against 23.04 |
| LVS, structure, RTL comparison, equivalence | pass | pass | pass | pass |
| Crossings | pass | pass | pass | pass |
| Port-register skew | <= 47 ps | 16.7 ps (0 of 571) | 82.4 ps at SS (16 of 1,811) | 84.9 ps at SS (16 of 1,811, stepping A's registers) |
| Clock-pin slew at TT | <= 60 ps | 42.1 ps | 239.5 ps (202 of 13,511 pins) | 223.9 ps (206 of 13,514 pins) |
| Clock budget (spec 9.4) | insertion <= 600 ps flat | lane tree 359.5 ps mean at SS | registers 765.3 ps mean arrival at SS (sign-off) | 767.7 ps, the tree unchanged |
| Static IR drop | 1.0% lane, 2.0% top | pass | pass (1.61%) | pass (1.62%) |
| Power (bench workload) | reported | 24.25 mW | 156.40 mW | 156.75 mW |
| Die area | <= 17,885 um2 lane, 190,340 um2 top | 17,885 | 190,339 | 190,339 |
| Cells | at most 61,500 lane, 75,000 top | 41,467 (sign-off count) | 52,813 synthesized | 53,253 synthesized (its own synthesis) |
| Compare-to-enable slack (spec 9.1) | A keeps 94.1 ps, B >= 0 | -- | +254.8 ps | +258.7 ps |
| ECO instances inserted or moved | <= 300 | -- | -- | 300 inserted, 0 moved, 5 removed, 3,672 resized in place |
| `block_cycles` (lane bench) | <= 15 | 15 | -- | -- |
| `swap_mbps` (top bench) | >= 4,400 | -- | 4,492 | 4,492 on its RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | pass | 22, control 18 | 22, control 17 |

Lane run 17's hold at FF (+3.07 ps) is below the 4 to 6 ps that flat
timing may take from a block's hold, so a flat reading may still find
misses inside the lanes. The flat reading (`make own-flat-timing`) was last
made on top run 16 and is dominated by the top's own paths.

## RTL freeze

The RTL is frozen as of commit 8c6a027. After it, an RTL change needs a
reason from a report, a review or a failing test. Eleven changes have been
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
| The local-memory R pin register drops beats until the counter clear ends, as the host one does (`top_rx_path.sv`) | bench test `reset_drain`: `lmem_rready` 0 in the cycles after the reset (interface specification, section 2.2) |
| A key load waits only for the commands of its own slot in the command pin register and queue (`top_cmd_port.sv`, `pse_top.sv`) | bench test `key_queue_full`: a slot-2 load held about 28,700 cycles by queued slot-1 commands (section 4) |
| The register port decodes the start of a request from flops and `reg_req` alone (`top_reg_port.sv`) | unit bench `reg_port_reset`: a reset that reaches the pin registers' gate before the request flop repeats the previous access (sections 2.3 and 2.4) |

Both changes of the tag check leave fault-free operation as it was, so both
benches pass on the changed RTL against the reference model
(`block_cycles` 15, `swap_mbps` 4,492), and all 1,650 jobs of the lane's
fault-injection runs pass (`make own-lane-faults`, `doc/verification.rst`
section 8).

The last three change the behaviour at the ports on purpose, so the proof
of the RTL changes (`make own-rtl-equiv`) compares against the frozen RTL
with those mends applied (`scripts/rtl_mends.patch`, the diff of commit
0b4ced1, which the script checks against git). Each has a test that fails
on the RTL before the mend and passes after it (`doc/verification.rst`).

The frozen outline is given once in the specification, section 10.

| Level | Die | Core |
|---|---|---|
| `pse_lane` | 104.976 x 170.370 um (17,884.8 um2) | 102.816 x 168.210 um (17,294.7 um2) at 46% |
| `pse_top` | 514.944 x 369.630 um (190,338.8 um2), notch corner at (308.988, 240.300) | 159,899.8 um2 without the notch at 54% |

## Status

The layout figures below come from the files of commit 92cbb97 for
stepping B (ECO route 5) and of commit 0b4ced1 for stepping A. Stepping B's
bench, bad inputs and patch search were run on the present files.

Closed:

- The lane: `SIGNOFF PASS pse_lane` on lane run 17, also with `--release`
  (`runs/lane_17_signoff.txt`, `runs/lane_17_release.txt`). Lane run 18
  rebuilt the lane's flow and ECO from the files of commit 0b4ced1 from an
  empty build folder and signed off with the same figures (`SIGNOFF PASS
  pse_lane`, 29 passed, `runs/lane_18_signoff.txt`, `runs/lane_18_rebuild.rst`).
- Stepping A passes lock, design, bench, size, equivalence, RTL comparison,
  structure, crossings, placement, macros, grid, routing, power, IR, LVS,
  corners, parasitics, SDC, constrained, exceptions, levels and goals on top
  run 20's ECO stage. Its compare-to-enable path keeps +254.8 ps against
  the 94.1 ps reserve (`scripts/compare_enable.sh`).
- Specification (`doc/`) with the clock budget of the hierarchy (section
  9.4), the frozen outline and the corrected sizes (section 14), the review
  table, the protocol models (`make model`), the handover note
  (`doc/handover.rst`) and the integration note (`doc/integration.rst`).
- The port mends of the RTL (section RTL freeze): the local-memory R
  channel drains stale beats until the counter clear ends, a key load
  waits only for commands of its own slot, and the register port cannot
  set a request without its pin registers under an asynchronous
  `reg_rst_n`. Each has a test that fails on the RTL before it and passes
  after it (`reset_drain`, `key_queue_full` and `tree_key_order` in the top
  bench, the unit bench `reg_port_reset`).
- RTL of both levels at full size, frozen with the changes below. Both
  testbenches pass; coverage and the lane's mutants meet their bars; the
  four-state simulation passes. Fault injection into the lane's redundancy
  (1,650 jobs) and a top run with a lane reporting `FAULT` pass as own
  checks, and each fails on its bad input. The top's RTL timing changes
  are proved cycle-exact against the frozen RTL with the port mends
  applied (`make own-rtl-equiv`, `doc/handover.rst` section 3.6); the key
  port is not cycle-exact across a test entry.
- Stepping B's function: its patch lends the copy of every verified
  swap-out from the issue of its leaf write until it is freed, from any
  number of swap-outs at once, through a search whose result is
  registered (`lend_found`, `lend_seen`) without stepping A's job-start
  decision, reads the lender's word through A's own read index in a
  second `AdInfo` (`lend_phase`), and holds a lent swap-in's completion
  until its source is freed by keeping `copy_pending` set while an entry is
  blocked, so that the sequencer's job selection reads no new input. B's
  bench passes 16 of 16 items
  (`swap_mbps` 4,492, `swap_meet_mbps` 3,336 against 2,946 for A), with
  `b_lend_leaf_write`, `b_lend_two_leaves`, `b_lend_four_leaves` and
  `b_lend_source_freed`, whose source is freed in the cycle of its
  borrow's read in 4 cycles (counted in a build with `LEND_RACE_PROBE`,
  since the sign-off bench reads no internal signal); every bad input of
  `make stepb-bad-inputs` (9) is caught. The patch search
  finds stepping A's signals in a netlist by their function and proves the
  patched netlist equal to B's own synthesis; on A's synthesized netlist
  the present patch has 284 cells, four of them flops, and none of 15,992
  endpoints differs (`runs/stepb_06_patch.rst`, sections 5 and 6). It refuses a wrong
  correction (`make pse_top_b-patch-bad`). ECO route 5, made with the
  patch of commit 92cbb97, inserted 300 cells (283 from that patch, 3 of
  them flops), moved none and routed to 0 violations; sign-off's frozen,
  equivalence and goals checks passed, and the routed netlist passed the
  patch search's check.
- Hand-off views (`make views`): GDS, LEF, netlist, Liberty at SS, TT and
  FF each from an OpenROAD session of its own, the extraction under each
  corner's name and the SDC of each mode. Written for the lane and for
  stepping A from top run 17 after its ECO (`build/views/pse_lane`,
  `build/views/pse_top`).

Open, each listed in `signoff/pending` with its attempts:

- Stepping A, slack on top run 20: setup -53.4 ps at SS (105 endpoints,
  `u_rx_path.host_r_id` into a column stage), shift setup -134.0 ps (334,
  `rst_n` through the test-mode reset bypass), hold -101.6 ps at FF (557,
  host read data into `u_rx_path.store_data`). The hold misses come from
  skew between gated and free clock branches at FF, which the balance at
  SS does not see, from scan SI hops and from the SRAM write-data inputs,
  left after the global-route stage's clock balance
  (`runs/top_11_footprint_eco.rst`, `runs/top_12_grt_hold.rst`).
- Stepping A, clocks: clock-pin slew 239.5 ps at TT on 202 pins, behind the
  tree stage's BUFx4 balancing buffers that stand at their leaf's driver;
  port-register skew 82.4 ps at SS (16 of 1,811 registers over 47 ps).
- Stepping A, electrical: 192 pins over the slew limit at SS.
- The clock budget: the top's registers at 765.3 ps mean clock arrival at
  SS against at most 600, with the lane's own tree at 409.3 ps.
- Top mutants: 22 of 30 caught (26 needed) on the mended RTL, control 18
  of 20, with the `tree_key_order` test catching survivor 103 of the
  earlier run (`signoff/pending`, `doc/verification.rst` section 5.2).
- Flat timing: last read on top run 16, where the top's own paths fail.
- Stepping B, slack on ECO route 5 (files of commit 92cbb97): setup
  -481.4 ps at SS (909 endpoints, TNS -109.7 ns), -176.4 ps at TT, shift
  -304.7 ps, hold -106.4 ps at FF. The worst paths ran from the `blocked`
  flops, which the patch loads, through stepping A's job start into
  `lend_found`, from the new flop `admit_borrow` (42 loads, no buffer)
  through the read-index mux into `rp_counter`, where A keeps +2.1 ps, and
  from the core reset through its inverter. Three routed attempts (ECO
  routes 3 to 5) missed the target. The present files remove the job-start
  term, the read-index mux and the `blocked` term of the sequencer's
  `done_vec`, put B's values for `service_index`, `admit_index`,
  `admit_last` and `admit_lane` into those registers' hold paths instead
  of behind A's pick, and buffer the new flops and reset loads
  (`runs/stepb_06_patch.rst`); they have not been routed. The patch is
  about as large as before (284 cells against 283), so 12 of the 300 cells
  remain for buffers of old drivers after the four flop buffers. The select of
  `counter_bus` by `admit_borrow` still stands between the counter store's
  read register and the entries' counters. It was in route 5 too, and no
  record gives the slack of that path. The select of `rp_src` for the
  launcher's read of a lent swap-in also stands behind the read port's
  32-way select, where A kept +2.1 ps into `rp_counter` at TT and FF in
  route 5.
- Stepping B, electrical and clocks on ECO route 5: 294 slew pins at SS
  (the scan tails of the new flops' chains among them) and one output
  0.04 fF over its capacitance limit; stepping A's clock misses (223.9 ps
  clock-pin slew at TT, 84.9 ps port-register skew).
- Stepping B's mutants catch 22 of 30 (26 needed) and 17 of 20 in control
  on the present RTL patch (bench before `b_lend_source_freed`), the same
  survivors as before;
  survivor 93 acts on `copy_pending`'s write at a classification, where
  the same change made by hand in the RTL fails `+test=stepb`, and was not
  traced further. Its bench runs take 42.5 s together (sign-off of ECO
  route 5) against 40 s, and 72 s on a loaded machine with the present
  patch. Stepping B's views are not written.
- The register port's `port_run` samples the asynchronous `reg_rst_n`
  with one flop, which gives a nearly whole `reg_clk` cycle (10 ns) for a
  metastable value to settle before the request flop and the pin gate read
  it. No two-flop synchronizer is used there, because a second flop would
  let a request start after the reset had cleared an interrupted one.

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
against the frozen RTL, the own checks' bad inputs and the plan check of
`make signoff` (`make signoff-plan`).

`make signoff` rebuilds both levels from a clean checkout to the GDS after
the timing ECO, builds stepping B's ECO on that top, writes the views of
each, runs `signoff run` at each level and stepping and the project's own
checks (`scripts/level_checks.sh`, SLVT share, compare-to-enable reserve,
flat timing and the rest of `make own-checks`), in the steps that
`scripts/signoff_steps.txt` lists (`scripts/signoff_all.py`). A step runs
only if the steps it needs passed; the target fails if any step failed or
did not run, and a sign-off step passes only on `SIGNOFF PASS`. Step logs
are in `build/signoff/make_signoff`. `make signoff-plan` (in `make ci`)
checks, running nothing, that every make target the steps name has a rule,
that every script and file they name exists, and that every check of `make
own-checks` and every level of `make views` is a step. The own
checks are `make own-checks`: four-state simulation, lane and top fault
injection, the proof of the RTL changes, SLVT share, compare-to-enable
reserve, flat timing and each check's bad input; `scripts/clock_report.sh`
reads the clock budget and `scripts/layout_picture.sh` draws a level by
unit. Other targets: `make model` (Murphi, outside CI), each flow stage as
`LEVEL-STAGE` (synth, floorplan, place, scan, cts, grt, route, final, eco),
`pse_lane-views` (the lane's views that the top reads), `make views` (the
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
