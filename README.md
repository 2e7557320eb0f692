# Botley-MCTF

Botley-MCTF is the temporal denoiser and film-grain estimator of a 4K60 broadcast encoder's
pre-processor. It filters 32x32 blocks against two motion-compensated reference frames at one 4:2:2
sample per cycle, and from the flattest blocks it estimates lag-3 autoregressive grain models and a
grain scaling function that software reads over AHB-Lite once a frame. It is built in the ASAP7
PDK at 1.188 GHz as one hardened block (`botley_mctf`) holding one hardened partition
(`mctf_grain`), 24 SRAMs and a PLL.

![layout](runs/layout.png)

## Status

The design is not signed off. Release 1.0 (tag `v1.0`, runs/029) is the top of run 026 with
the partition of run 020: `make signoff` at commit 4b7fd42 gives SIGNOFF OPEN at both levels,
and `signoff run --release` gives SIGNOFF FAIL at both levels.

The RTL is frozen at commit 590316c, which mends five faults of the first freeze in the top's
ingresses, strip pacing and fabric registers (specification, section RTL freeze). The
partition's RTL is unchanged. Both levels are laid out from their sources with the flow as it
stands, with no ECO script, patch or metal change of their own: the partition as run 044
(runs/044), which repeats run 036's figures exactly, and the top as run 046 (runs/046), from
synthesis on run 044's views after the last ingress mend.

The whole sign-off run of the partition at commit 8c4e1e7 (as at 8936371) gives SIGNOFF OPEN with 26 checks
passing: setup at SS -6.5 ps on 4 end points and one register clock pin at 66.0 ps of clock
slew at TT stand in `signoff/pending`. The whole sign-off run of the top at commit 8c4e1e7 on
run 046 gives SIGNOFF OPEN with 26 checks passing: hold in shift at FF -10.6 ps at 25 of the
block ingress's port registers, port register skew 103.7, 75.3 and 59.2 ps at SS, TT and FF
against 42.1 ps, and the levels check (the partition is OPEN) stand in `signoff/pending`.
Setup is met at every corner (+6.5 ps at SS). Both drop
analyses add the specification's figures for the memories. The table gives each target with
the latest measured figure, the commit whose files produced it and the run that measured it;
`signoff/pending` lists every open item.

| target | specification | measured | commit, run |
|---|---|---|---|
| clk_core setup at SS, partition, routed | met | -6.5 ps (4 of 20,251 end points, worst cfg_addr[1] to u_regs/pivot_min[26]) with the ECO stage's capture clock step (the stage's own figure -4.1 ps), on run 044 as on run 036; -39.5 ps (104 end points) in release 1.0 | whole sign-off runs at 8936371, runs/044, and at b318ffe, runs/036; 84f6d78, runs/020 |
| clk_core setup at SS, top, routed | met | +6.5 ps on run 046 (axi_rdata[239] to the fetch writer's slot_data[47]), +101.4 ps at TT and +147.7 ps at FF; -2.6 ps on run 045 (the RTL before the last ingress mend); -112.3 ps in release 1.0 | whole sign-off run at 8c4e1e7, runs/046; at c9a9ffd, runs/045 |
| hold at FF, func | met | met at both levels (top +1.6 ps at FF on run 046, blk_data[21] to the block ingress's beat_data[21]; partition +12.6 ps at FF) | whole sign-off runs, runs/046 and runs/044 |
| hold in shift | met | -10.6 ps at FF at 25 end points on run 046, all the block ingress's port registers fed from blk_data (worst beat_data[21]); met at SS and TT. The flow repairs hold in func only, and the ECO stage gave 16 of these registers a later clock for setup. Run 045 met it (+3.1 ps at FF). The register bridge's fabric-to-core D pins are not timed in shift (shift constraints, with the proof); the chains step between trees through 18 lockup latches (hand-off of run 046) | whole sign-off run at 8c4e1e7, runs/046 |
| flat timing across the levels | met | func setup -6.7 ps at SS at 55 end points (worst axi_rdata[239] to the fetch writer's slot_data[47]): the flat run counts the input budget from a clock arrival 13.2 ps later than the top's sign-off (510.5 against 497.3 ps), since its mean arrival also takes the partition's registers; shift hold -1.9 ps at 10 end points (the block ingress's port registers, as at sign-off); func hold +4.2 ps and shift setup met; boundary paths +49.3 and +18.1 ps | scripts/flat_timing.sh, runs/046 |
| partition routing | clean on M2 to M6 | no violation; LVS and DRC pass (run 044, as run 036). Runs 012 to 032 left one to four M3 violations in the lane channel beside the power via stacks, which runs/036 relieved in global placement | whole sign-off runs at 8936371, runs/044, and at b318ffe, runs/036 |
| top routing | clean on M1 to M7 | run 046: detailed route and the ECO stage's route each clean after eight iterations; sign-off routing, DRC, LVS and macros pass | whole sign-off run at 8c4e1e7, runs/046 |
| sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass at 8c4e1e7 with the top-level RTL of 590316c in its bench (25 at 8936371); slack (-6.5 ps) and clocks (one register clock pin at 66.0 ps at TT) open. Release 1.0: `make signoff` SIGNOFF OPEN, 24 pass | 8c4e1e7 and 8936371 on the layout of runs/044; 4b7fd42, runs/029 |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, grid, drc, lvs, routing, macros, electrical, rtl, gatesim, mutants and ir among them; slack (hold in shift -10.6 ps at FF), clocks (port register skew 103.7 ps at SS) and levels (the partition's OPEN) open. Release 1.0: `make signoff` SIGNOFF OPEN, 25 pass | 8c4e1e7 on the layout of runs/046; 4b7fd42, runs/029 |
| SLVT share | at most 25% of cells | top 1.4%, partition 0%, both 0.8% | scripts/targets.sh, runs/046 |
| clock insertion and skew | under 350 ps, skew under 30 ps | top insertion 569.3 ps, skew 162.5 ps, port skew 147.8 ps (555.6, 163.9 and 92.1 ps on run 045); sign-off's port register skew 103.7, 75.3 and 59.2 ps at SS, TT and FF against its 42.1 ps, after the ECO stage delayed the clocks of 83 registers that failed setup, most of them port registers; clock slew met at the top; partition skew 81.7 ps, port skew 42.7 ps, one clock pin over 60 ps at TT (66.0 ps); between the levels 132.5 ps; hclk 160.2 ps and 15.7 ps | scripts/targets.sh and the whole sign-off runs, runs/046 and runs/044 |
| PLL halo and clock-out load | halo empty, at most 12 fF | no cell and no foreign wire in the halo (routing blockage on M1 to M7); load 0.9 fF | scripts/targets.sh and the floorplan check, runs/046 |
| flat utilization | 53% at the start | 53.5% for the frozen RTL's synthesized area over the built core; 55.7% on run 046's placement (judged at the start); 58.8% on the final layout (reported) | specification (RTL freeze), floorplan check and scripts/targets.sh, runs/046 |
| static IR drop | 1.6% top, 0.4% partition, 2% in all | top 1.441% VDD, 1.150% VSS, 0.157% VDDA, 0.238% VSSA (run 046, the partition counted at 56.07 mW); partition 0.36% VDD, 0.34% VSS; 1.80% VDD and 1.49% VSS in all. Both levels add the specification's memory figures | sign-off ir at 8c4e1e7, runs/046; at 8936371, runs/044 |
| power, sustained workload | reported | top 139.16 mW with the partition at 56.07 mW, which adds the specification's memory figures (15.8 mW) (estimates: typical-only SRAM views) | whole sign-off runs at 8c4e1e7, runs/046, and at 8936371, runs/044 |
| strip latency | at most 18 cycles | 15 cycles at the raster rate (`workload`), 18 cycles at most with gaps in the block source (`strip_latency`, 12 frames) | sign-off bench check at 9a4128e |
| throughput | at least 999 samples per 1000 cycles | 1000 | sign-off bench check at 9a4128e |
| coverage | 90% of lines and branches | pass at both levels | sign-off runs at 9a4128e |
| mutants | 85% of 30 and 70% of 20 in control caught | pass at both levels (top 28 of 30 and 17 of 20, partition 26 of 30 and 18 of 20); survivors in signoff/pending | sign-off runs at 9a4128e |
| hand-off and the owner's check | the owner's load passes and each Liberty arc is within 20 ps of flat timing | fails on the hand-off of run 046 (built at 8c4e1e7): 21 files, GDS check pass; the owner's load passes (533 of 533 pins, supplies, port setup +71.5 ps at SS, port hold +21.5 ps at FF) and the partition's clock edge at the top's driver passes (28.5, 13.9 and 9.2 ps against 35, 25 and 19 ps), but Liberty against flat reads 20.5 ps at SS against 20 ps (17.7 ps at TT and 16.4 ps at FF pass), on the partition's scan outputs' clock-to-output arcs (run 045's hand-off read 19.3 ps and passed). The self-test on this hand-off fails the check on a missing pin, a missing arc and a slow clock pin, as it must | make handoff (scripts/handoff.sh), handoff-check and handoff-check-selftest, runs/046 |
| four-state reset | no control output unknown after reset | 21 of 21 checks pass | scripts/four_state.sh at 590316c |
| scan shift | every chain shifts | all 8 partition chains (9 checks, runs/044) and all 16 at the top (20 checks, runs/046) on the final netlists | scripts/scan_shift.sh, runs/044 and runs/046 |

Neither level is signed off. Both levels' finish stages run the ECO stage (flow/scripts/route_eco.tcl,
runs/026, runs/030 and runs/032): it reads the constraints again on its extracted wires and
counts the port budgets from the mean clock arrival (flow/scripts/port_budgets.tcl), moves a
register clock pin over 60 ps of clock slew off a branch net of the tree, repairs the routed
database and routes the whole level again. Without the budget step the top's stage had read
its input paths 17 ps better than sign-off (runs/032). Before its repair the stage delays the
capture clock of a register that misses setup, with up to three clock buffers beside it, where
the paths it launches and its input hold can spare the delay (flow/scripts/eco_skew.tcl,
runs/036). The partition's layout is run 044, which repeats run 036, placed with a density limit over the lane
channel during global placement (flow/scripts/grain_regions.tcl). The top of run 031 was built on run 030, with the top's own
steps after the clock tree (flow/scripts/top_cts_post.tcl): register leaves split at the bank
columns, the partition's clock pin driven by a buffer at the pin, and the clock gates balanced
to the registers' mean latency, all on placement estimates, before the tree stage's repair.
Since runs/037 the tree stage also repairs clock wires to at most 80 um before the gate balance,
and the balance feeds a late gate only from a buffer within 50 um with no macro between. Since
runs/039 the memories' clock gates, which drive only memory clock pins, are held back from the
tree builder with the memories and joined beside their leaves after it, and the balance
measures them by their memories' clock pins: left on the tree, an empty gate took up to 22 of
the builder's delay buffers ahead of it.
The partition's views are written with the edge that buffer delivers at the clock pin (35, 25
and 19 ps at SS, TT and FF) and with a 50, 36 and 27 ps edge at every other input, which they
also state as those inputs' max_transition (runs/033). Run 028 had tried clock edits on the
routed top, where the repair timed the edited nets by their old wires (-553.8 ps), and they
were taken back; run 034 tried the budget step in the top's tree stage, which added 1,304 hold
buffers on scan paths and stalled the next stage's repair, and it was not kept.

The picture (runs/layout.png, scripts/layout_picture.py) is the top's final layout of run
046, cells coloured by unit with the memories, the partition and the PLL as dark blocks and
the routing on M4 and above drawn faintly beneath.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, unit benches under tb/unit/, simulation models of the memories and kit cells under tb/models/ |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/cases/ | generated bench cases |
| views/ | the PLL's LEF, Liberty and simulation model |
| flow/ | flow configuration for both levels, constraints by mode, and the floorplan, grid, scan and clock scripts |
| signoff/ | sign-off configuration of both levels, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs, run records, layout pictures and report excerpts; signoff.csv holds the figures that `signoff run --record` wrote |

## Tools

`signoff` (the installed sign-off command) is required, with OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks (the same as `.ci/run`), run side by side on `CI_CORES` threads (15 by default): model tests, unit benches, sign-off of function, coverage and mutants at both levels, the partition's flow through global placement, the top level's placement, the early sign-off of both levels and the floorplan check |
| `make grain-place`, `make top-place` | the flow of one level up to placement (`grain-place-repair`, `top-place-repair` add timing repair) |
| `make grain-cts`, `grain-route`, `grain-final` and the `top-` ones | the later stages; each stage is redone only when the content of its inputs changes |
| `make grain-views` | the partition's LEF and Liberty, one corner a session, the three sessions side by side (`VIEWS_SOURCE` names an earlier stage; `TOP_GRAIN_VIEWS` lets the top use them) |
| `make signoff` | every level from its sources to GDS (each level's finish includes the ECO stage), `signoff run` on both levels (`SIGNOFF_ARGS` adds options such as `--record`), and the project's own checks (floorplan, scan shift, four-state, flat timing, targets) |
| `make handoff` | GDS of both levels, the top's abstract LEF, Liberty per corner written one corner a session, netlists, SPEF, constraints, the PLL views and a manifest with checksums, in build/handoff |
| `make handoff-check`, `make handoff-check-selftest` | the abstract and Liberty placed and timed in a chip netlist as its owner would, each arc compared with flat timing; the self-test damages a pin and an arc and expects the check to fail |
