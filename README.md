# Styrax-PSE

Styrax-PSE is the replay-protected page swap engine of a confidential-computing
GPU. It encrypts 4 KB pages evicted from GPU memory with AES-256-GCM, writes
them to a 256 MB host swap window, and decrypts and verifies them on return.
A version tree prevents replay: every page has a 28-bit version, sixteen
versions and a 64-bit MAC form a leaf block in host memory, and a 32-bit
counter for each of the 4,096 leaf blocks stays on chip. The block is built
in ASAP7 for 1.0625 GHz, as a top level (`pse_top`) holding four instances of
one hardened lane partition (`pse_lane`) and 17 SRAM macros.

![Top after the clock tree, cells coloured by unit (top run 12)](runs/top_12_units.png)

Neither level is signed off at present. The lane was signed off as lane
run 9, but the fault-injection runs then found two faults in its redundant
tag check, and the lane was rebuilt with the fix as lane run 10. Its
sign-off passes every check but one: two port registers arrive 51.77 ps
after their mean, against 47 ps. The top's second pass (top runs 11 and 12) placed the hub without
logic in the lane channels, copied the clock gates to their sinks, repaired
timing at every stage and reached global route with zero overflow, but its
worst setup path still misses by 130.7 ps at global route, so it was not
routed again (`runs/top_06_pass2.rst`). Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

The targets are the specification's. Each figure names the run that made
it (records in `runs/`). Lane figures come from lane run 10 after its last ECO,
read by `signoff run signoff/pse_lane.toml --record` (`runs/lane_10_rebuild.rst`,
`runs/signoff.csv`).
Top figures come from top run 12 at global route, read by the flow with
global-route parasitics (`runs/top_06_pass2.rst`); the top's last sign-off
run is that of top run 10 (`runs/top_05_first_gds.rst`). The builds ran
from the files of commit dd8c268 (which holds the lane's RTL fix of 91eb6ef);
the lane's first ECO ran with that commit's ECO script, its last with that
of 4f202bb. SRAM timing rests on typical-only
views, so every figure that involves an SRAM is an estimate.

| Target | Goal | Lane (run 10, last ECO, sign-off) | Top (run 12, global route, flow) |
|---|---|---|---|
| Clock | 1.0625 GHz (941.2 ps) | met | not met |
| Setup at SS, func | >= 0 | +1.26 ps | -130.7 ps, 3,080 endpoints, TNS -33.5 ns |
| Hold, every corner | >= 0 | +9.13 ps | -90.2 ps at SS, repair stopped |
| Global-route overflow | 0 | 0 | 0 |
| DRC | 0 | 0 | not routed |
| Slew and capacitance | Liberty and SDC limits | met (98 pins over after the first ECO) | repaired at global route, not read by sign-off |
| Port-register skew | <= 47 ps | 51.77 ps (2 of 571 registers) | not read |
| Clock budget (spec 9.4) | insertion <= 600 ps flat | lane tree 323.7 to 425.5 ps | registers' mean 764.9 ps at SS |
| Static IR drop | 1.0% lane, 2.0% top | pass | not read |
| Power (bench workload) | reported | 24.23 mW | -- |
| Die area | <= 17,885 um2 lane, 190,340 um2 top | 17,885 | 190,339 |
| Cells | at most 61,500 lane, 75,000 top | 41,467 (sign-off count) | 52,575 synthesized |
| `block_cycles` (lane bench) | <= 15 | 15 | -- |
| `swap_mbps` (top bench) | >= 4,400 | -- | 4,492 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass | 23 (pending), 18 |

The lane's last sign-off (`SIGNOFF OPEN pse_lane`, 27 checks passed) leaves
only the port skew of its strap and test-mode input registers open. Its
first sign-off after the rebuild had also failed on the slew of the
clock-gate copies' test enables, which the ECO now repairs
(`runs/lane_10_rebuild.rst`).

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

Open, each listed in `signoff/pending`:

- Lane: port-register skew 51.77 ps at SS against 47 ps (`engine_id_q`,
  `u_test_mode_sync`); the ECO's move of a late register's clock found only
  one of them. Lane run 10 is not signed off.
- Top: setup at global route -130.7 ps (3,080 endpoints, TNS -33.5 ns) in
  top run 12; the worst groups are the port inputs into the skid buffers'
  main registers (`host_wready` into 256 load selects), the counter banks'
  read-increment-write, the lane-bus stages and the key slots' clock-gate
  enables (`runs/top_06_pass2.rst`). Not routed again until they are fixed
  at their cause.
- The clock budget: flat insertion about 765 ps at SS against at most 600,
  set by the lane's tree (323 to 426 ps) and the 515 um chain to the
  farthest lane pin.
- The top's sign-off items that need a new layout (structure, crossings,
  rtl, lvs, macros, routing, levels, clocks, electrical) were changed at
  their cause but not yet read by sign-off.
- Top mutants: 23 of 30 caught (26 needed); the survivors change nothing
  visible at the ports (`doc/verification.rst` section 5.2).
- The stepping-B ECO, the hand-off views of both steppings and release 1.0.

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
levels, the floorplan check at the lane and the own checks' bad inputs.

`make signoff` rebuilds both levels from a clean checkout to the GDS after
the timing ECO, writes their views, runs `signoff run` at each level and the
project's own checks (`scripts/level_checks.sh`, SLVT share, flat timing),
and fails if any of them fails. The own checks are `make own-checks`: four-state
simulation, lane and top fault injection, SLVT share, compare-to-enable
reserve, flat timing and each check's bad input; `scripts/clock_report.sh`
reads the clock budget and `scripts/layout_picture.sh` draws a level by
unit. Other targets: `make model` (Murphi, outside CI), each flow stage as
`LEVEL-STAGE` (synth, floorplan, place, scan, cts, grt, route, final, eco),
`LEVEL-views`, and the stepping-B copies, bench, mutants and protocol runs
(`make stepb-rtl`, `stepb-bench`, `stepb-mutants`, `stepb-model`,
`stepb-bad-inputs`), which apply the patches of `eco/` to a copy in
`build/stepb`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3.11, and `rumur` (Debian
package) for `make model`. `build/` is a work folder that the flow fills.
