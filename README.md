# Styrax-PSE

Styrax-PSE is the replay-protected page swap engine of a confidential-computing
GPU. It encrypts 4 KB pages evicted from GPU memory with AES-256-GCM, writes
them to a 256 MB host swap window, and decrypts and verifies them on return.
A version tree prevents replay: every page has a 28-bit version, sixteen
versions and a 64-bit MAC form a leaf block in host memory, and a 32-bit
counter for each of the 4,096 leaf blocks stays on chip. The block is built
in ASAP7 for 1.0625 GHz, as a top level (`pse_top`) holding four instances of
one hardened lane partition (`pse_lane`) and 17 SRAM macros.

![Top run 13 after routing, cells coloured by unit](runs/top_13_units.png)

Neither level is signed off at present. The lane was signed off as lane
run 9, but the fault-injection runs then found two faults in its redundant
tag check, and the lane was rebuilt with the fix as lane run 10, whose
sign-off left only the port skew open (51.77 ps against 47 ps). Lane runs
11 and 12 repeated the ECO on that layout with a port-register search by
timing graph and two ways of giving the late registers an earlier clock
(`runs/lane_11_port_skew.rst`); lane run 13, the third, was still
routing when these figures were recorded. Top run 13 is the
first routed top of the present RTL: zero overflow and zero router
markers, and sign-off passes its structure, crossings, macros, LVS, RTL
comparison, routing and IR checks, but setup misses by 259.2 ps and hold
by 122.9 ps (`runs/top_07_pass3.rst`), for causes that the record lists
with a fix for each. Every miss stands in `signoff/pending` with its figure and
cause.

## Targets and results

The targets are the specification's. Each figure names the run that made
it (records in `runs/`). Lane figures come from the lane's sign-off runs
(`runs/lane_10_rebuild.rst`, `runs/lane_11_port_skew.rst`,
`runs/signoff.csv`). Top figures come from top run 13's final stage, read by `signoff run
signoff/pse_top.toml -D stage=final` with every check but mutants,
coverage, gatesim and drc (`runs/top_07_pass3.rst`). Lane run 12
ran the ECO script of commit 8decb9f on lane run 10's final database (built
from the files of commit dd8c268); top run 13 ran from the files of commit
93adf1e. SRAM timing rests on typical-only views, so every figure that
involves an SRAM is an estimate.

| Target | Goal | Lane (run 10, last ECO, sign-off) | Lane (run 12, sign-off) | Top (run 13, final stage, sign-off) |
|---|---|---|---|---|
| Clock | 1.0625 GHz (941.2 ps) | met | met | not met |
| Setup at SS, func | >= 0 | +1.26 ps | +0.63 ps | -259.2 ps, 4,321 endpoints; shift -735.1 ps |
| Hold, every corner | >= 0 | +9.13 ps | -1.33 ps at FF (2 SRAM inputs) | -122.9 ps at FF, 2,063 endpoints; shift -286.0 ps |
| Global-route overflow | 0 | 0 | 0 | 0 |
| DRC | 0 | 0 | 0 | router 0 markers; sign-off's deck not run |
| Slew and capacitance | Liberty and SDC limits | met | 12 test-enable pins over | 54 and 1 over |
| LVS, structure, crossings, RTL comparison | pass | pass | pass | pass (RTL with the folded source indices listed) |
| Port-register skew | <= 47 ps | 51.77 ps (2 of 571) | 56.2 ps (19 of 571) | 204.7 ps (704 of 1,810) |
| Clock-pin slew at TT | <= 60 ps | pass | 60.2 ps (1 pin) | 305.5 ps (226 pins) |
| Clock budget (spec 9.4) | insertion <= 600 ps flat | lane tree 323.7 to 425.5 ps | -- | registers 729.3 to 830.5 ps at SS after the tree |
| Static IR drop | 1.0% lane, 2.0% top | pass | pass | pass |
| Power (bench workload) | reported | 24.23 mW | 24.26 mW | 152.44 mW |
| Die area | <= 17,885 um2 lane, 190,340 um2 top | 17,885 | 17,885 | 190,339 |
| Cells | at most 61,500 lane, 75,000 top | 41,467 (sign-off count) | 41,467 | 52,575 synthesized |
| `block_cycles` (lane bench) | <= 15 | 15 | 15 | -- |
| `swap_mbps` (top bench) | >= 4,400 | -- | -- | 4,492 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass | pass | 23 (pending), 18 |

The lane's best sign-off is still lane run 10's last ECO (`SIGNOFF OPEN
pse_lane`, 27 checks passed, port skew open). Lane run 11 met the port
skew but broke the clock-pin slew of the moved registers, and lane run 12
kept the slew but not the skew; the present `build/` holds lane run 12
until lane run 13 lands.

## RTL freeze

The RTL is frozen as of commit 8c6a027. After it, an RTL change needs a
reason from a report, a review or a failing test. Five changes have been
made since, each with its reason:

| Change | Reason |
|---|---|
| The lane's test entry clears both page tags held for the unload (`lane_ctrl.sv`) | the key test with the entry in the tag unload showed 33 tag bits against interface section 9 |
| The key port registers its clear ahead of the slot gates (`top_key_port.sv`) | top run 9: the core reset reached the gates' enables through 700 ps of fan-out |
| The skid buffers' main registers load through their data path, the skid gates take flop enables (`top_port_skid.sv`, `top_lane_skid.sv`) | top run 9: AXI and lane-bus inputs reached clock-gate enables |
| The tag check compares its two copies again in the decision cycle (`tag_check.sv`) | lane fault injection: a second-copy result flipped in that cycle misreported 16 good pages as `PAGE_TAG` or `LEAF_MAC` |
| Every `FAULT` status raises the lane's fault output (`lane_ctrl.sv`) | lane fault injection: a decision stuck between release and withhold gave `FAULT` without the fault output in 18 jobs |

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
  against the frozen RTL by property-directed reachability
  (`scripts/rtl_equiv.sh`, `make own-rtl-equiv`, in CI): both skid buffers
  at every width in use, and the key port in functional operation. The key
  port is not cycle-exact across a test entry (`doc/handover.rst`,
  section 3.4).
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

- Lane: not signed off. Lane run 10's port skew (51.77 ps against 47 ps)
  is on the strap, reset and test-mode registers of one late leaf. Lane run
  11 moved them one level up the tree and met the skew (18.0 ps) but left
  109.4 ps of clock-pin slew at TT; lane run 12 gave each leaf's group a
  buffer and left 56.2 ps of skew, 12 test-enable pins over the slew limit
  and two SRAM inputs at -1.33 ps of hold (`runs/lane_11_port_skew.rst`).
- Top: setup -259.2 ps and hold -127.2 ps at the final stage of top run
  13. The causes, read after the tree, are delay cells over-inserted on
  port inputs, the core reset's distance to the far lanes, logic depth and
  distance on the launcher, W-buffer and AW paths, clock-gate enables fed
  from pins, and the tree's split into a gate tree and a register tree;
  each has a fix at its cause in `runs/top_07_pass3.rst`, none yet tried.
- The clock budget: the top's registers at 729.3 to 830.5 ps at SS against
  at most 600, set by the lane's tree (323 to 426 ps), the chain to the
  farthest lane pin and the tree's 105 ps of balance delay.
- Top clocks: port-register skew 204.7 ps and clock-pin slew 305.5 ps at
  TT on the order table's gated branches, both left to an ECO stage that
  has not run on the top. The top's `levels` item stays open until a lane
  sign-off passes on the GDS that the top reads. Flat timing has not run
  on top run 13.
- Top mutants: 23 of 30 caught (26 needed); the survivors change nothing
  visible at the ports (`doc/verification.rst` section 5.2).
- Stepping B: the patches, bench cases, model switch and protocol runs are
  in `eco/`, and `make pse_top_b-eco` synthesizes B, searches a patch and
  places, clocks and stitches it in the ECO area. The patch is not yet
  valid: A and B are mapped differently by synthesis, so the search needs
  3,031 new cells (at most 300 allowed) and its own check on fresh random
  words finds 173 of 1,080 changed endpoints unlike B. Not routed, no
  sign-off, no release.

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
(`pse_top_b-synth`, `pse_top_b-eco`, `pse_top_b-eco-check`).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys (`sby`) with Yosys's ABC, Verilator 5, Icarus
Verilog, Python 3.11, and `rumur` (Debian
package) for `make model`. `build/` is a work folder that the flow fills.
