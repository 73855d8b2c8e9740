# Styrax-PSE

Styrax-PSE is the replay-protected page swap engine of a confidential-computing
GPU. It encrypts 4 KB pages evicted from GPU memory with AES-256-GCM, writes
them to a 256 MB host swap window, and decrypts and verifies them on return.
A version tree prevents replay: every page has a 28-bit version, sixteen
versions and a 64-bit MAC form a leaf block in host memory, and a 32-bit
counter for each of the 4,096 leaf blocks stays on chip. The block is built
in ASAP7 for 1.0625 GHz, as a top level (`pse_top`) holding four instances of
one hardened lane partition (`pse_lane`) and 17 SRAM macros.

![Top after routing (top run 10)](runs/top_10_final.png)

Both levels have been taken through detailed routing to GDS and through a
whole `signoff run`. The lane partition is **signed off**: rebuilt as lane
run 9 after the RTL change that clears its page tags in the test entry, it
gave `SIGNOFF PASS pse_lane` after its timing ECO
(`runs/lane_09_rebuild.rst`). The top level is **not signed off**: top run
10 reached its first GDS, and its sign-off run fails on timing, slew, size,
structure, crossings, the RTL comparison and one short, each listed in
`signoff/pending` (`runs/top_05_first_gds.rst`).

## Targets and results

The targets are the specification's. Each figure names the run that made
it (records in `runs/`). Lane figures come from lane run 9 after its fourth
timing ECO, read by `signoff run signoff/pse_lane.toml`
(`runs/lane_09_rebuild.rst`); that ECO ran with the ECO script of commit
7cfb44d on the final database of the same run.
Top figures come from top run 10 at its final stage, read by
`signoff run signoff/pse_top.toml -D stage=final`, with the lane views of
lane run 9's third ECO. The top's stages from global route on ran by the
stage commands of `flow/flow.mk` after a configuration change, and its
placement predates the channel blockages and the bank gap now in
`flow/pse_top/macros.tcl` (`runs/top_05_first_gds.rst`). SRAM timing rests
on typical-only views, so every figure that involves an SRAM is an
estimate.

| Target | Goal | Lane (run 9, sign-off) | Top (run 10, sign-off of the final stage) |
|---|---|---|---|
| Clock | 1.0625 GHz (941.2 ps) | met | not met |
| Setup at SS, func | >= 0 | +2.06 ps, TNS 0 | -494.5 ps, 4,047 endpoints, TNS -334 ns |
| Hold, every corner | >= 0 | +0.77 ps (SS), +3.53 ps (FF) | -66.3 ps (SS), -79.3 ps (FF) |
| Setup, shift mode (100 MHz) | >= 0 | +4,572 ps | -1,616 ps |
| Global-route overflow | 0 | 0 | 0 |
| DRC, router markers | 0 | 0, 0 | 0 (385 of 1,924 windows), 4 |
| Slew and capacitance | Liberty and SDC limits | met | 1,078 pins over the slew limit at SS |
| Clock-pin slew at TT | <= 60 ps | 58.0 ps | 412 ps |
| SLVT share of cells | <= 28% | 2.04% (`scripts/level_checks.sh`) | 5.37% |
| Static IR drop | 1.0% lane, 2.0% top | 0.28% (1.97 mV) | 1.44% (10.1 mV) on VDD, 1.13% on VSS |
| Power (bench workload) | reported | 23.17 mW, 10.08 mW of it in the SRAMs | 146.0 mW, each lane counted at its own run's 23.17 mW |
| Utilization at start | 46% lane, 54% top (notch excluded) | 46% (51.9% after routing) | 54% |
| Cells | about 41,000 lane, 50,000 top | 41,639 synthesized, 46,608 placed | 52,658 synthesized, 48,756 counted by sign-off (limit 48,000) |
| Clock tree at SS | skew reported | insertion 337.9 to 390.6 ps, skew 52.7 ps | registers at 671.0 to 870.3 ps, skew 199.4 ps; lane pins at 431 to 448 ps (flow) |
| Scan | chains of at most 320 flops | 16 chains, shift and key tests pass | 46 chains of at most 303 flops, shift and key tests pass |
| `block_cycles` (lane bench) | <= 15 | 15 | -- |
| `swap_mbps` (top bench) | >= 4,400 | -- | 4,492 |
| Coverage, lines and branches | >= 90% | 99.7%, 99.8% | 99.3%, 98.2% (before the test-entry test) |
| Mutants caught | 26 of 30, 14 of 20 in control | 27, 19 | 23 (pending), 17 |

## RTL freeze

The RTL is frozen as of commit 8c6a027. After it, an RTL change needs a
reason from a report, a review or a failing test. Three changes have been
made since, each with its reason:

| Change | Reason |
|---|---|
| The lane's test entry clears both page tags held for the unload (`lane_ctrl.sv`) | the key test with the entry in the tag unload showed 33 tag bits against interface section 9 |
| The key port registers its clear ahead of the slot gates (`top_key_port.sv`) | top run 9: the core reset reached the gates' enables through 700 ps of fan-out |
| The skid buffers' main registers load through their data path, the skid gates take flop enables (`top_port_skid.sv`, `top_lane_skid.sv`) | top run 9: AXI and lane-bus inputs reached clock-gate enables |

Both benches pass on the changed RTL against the reference model
(`block_cycles` 15, `swap_mbps` 4,492). The areas and outlines below are
those that the RTL gives at the specification's starting utilization.

| Level | Synthesized cells | Cell area | Die | Core |
|---|---|---|---|---|
| `pse_lane` | 41,639 (4,653 flops) | 6,097 um2 after routing | 104.976 x 170.370 um | 102.816 x 168.210 um (17,295 um2) at 46% |
| `pse_top` | 52,658 (13,471 flops) | 7,590 um2 of logic, 78,713 um2 of macros | 514.944 x 369.630 um, notch corner at (308.988, 240.300) | 159,821 um2 without the notch at 54% |

## Status

Closed:

- Specification (`doc/`), review table, protocol models (`make model`, 14
  runs: four pass with the chosen rules, ten show their counterexample with a
  rule switched back).
- RTL of both levels at full size, frozen with the changes above. Both
  testbenches pass; coverage and lane mutants meet their bars; the
  four-state simulation passes.
- Lane: synthesis, scan (16 chains), clock tree, routing, GDS, timing ECO,
  views for the top, and `SIGNOFF PASS` on lane run 9 after its fourth ECO
  (`runs/lane_09_rebuild.rst`, `runs/lane_09_signoff.txt`). The project's
  own checks of that lane pass: scan shift through every chain, the key test
  at its default entry point and with the entry in the tag unload (no key
  bit reaches `scan_out`; the test fails on a netlist whose key slot escapes
  the clear), clock tree at SS and FF, SLVT share
  (`scripts/level_checks.sh pse_lane`).
- Top: synthesis, notched floorplan, power mesh with bump feed points,
  placement, scan stitching (46 chains), clock tree with the lanes fed by
  chains of their own, global route with zero overflow, detailed route
  (4 markers), GDS with the lanes merged, views, and a whole sign-off run
  (`SIGNOFF FAIL`, 17 checks passed; `runs/top_05_signoff.txt`). The
  project's own checks of the final netlist pass: scan chains, shift through
  every chain, the key test, the clock report, SLVT share
  (`scripts/level_checks.sh pse_top final`).

Open, each listed in `signoff/pending` or below:

- The top's sign-off figures above, each a row of `signoff/pending` with its
  cause: setup and hold, slew, size, structure, crossings, one short at LVS,
  the four router markers, the lane abstract that the floorplan read,
  clock-pin slew and port skew, the lane run that `levels` read, and the RTL
  comparison (`rtl`: 8,127 of 12,999 registers' next states differ from the
  RTL, not yet diagnosed; the gate-level simulation of the routed netlist
  passes all 24 bench items).
- The next top pass: placement with the channel blockages and the bank gap
  now in `flow/pse_top/macros.tcl`, repair at global route, the routed
  lane's views from the floorplan on, and the top's ECO stage.
- Flat timing across the hierarchy (`make own-flat-timing`): it ran on top
  run 10 and failed in all four sessions with 2,485 drivers without
  parasitics, not diagnosed yet (setup func SS -494.5 ps, hold FF -94.1 ps
  with them unannotated). The flat clock report ran (registers at 630.7 to
  870.3 ps at SS, lanes 51 ps ahead of the top's mean, level skew 239.6 ps).
- Top mutants: 23 of 30 caught; the survivors change nothing visible at the
  ports (`signoff/pending`).
- The stepping-B ECO.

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
| `tests/` | unit benches, vectors (`cases/` written here, `fixtures/` typed from published documents) |

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the model tests, the
unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through placement, `signoff run --early` at both
levels, the floorplan check and the own checks' bad inputs.

`make signoff` rebuilds both levels from a clean checkout to the GDS after
the timing ECO, writes their views, runs `signoff run` at each level and the
project's own checks (`scripts/level_checks.sh`, SLVT share, flat timing),
and fails if any of them fails. Other targets: `make model` (Murphi, outside
CI), each flow stage as `LEVEL-STAGE` (synth, floorplan, place, scan, cts,
grt, route, final, eco) and `LEVEL-views`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3.11, and `rumur` (Debian
package) for `make model`. `build/` is a work folder that the flow fills.
