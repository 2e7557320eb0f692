# Botley-MCTF

Botley-MCTF is the temporal denoiser and film-grain estimator of a 4K60 broadcast encoder's
pre-processor. It filters 32x32 blocks against two motion-compensated reference frames at one 4:2:2
sample per cycle, and from the flattest blocks it estimates lag-3 autoregressive grain models and a
grain scaling function that software reads over AHB-Lite once a frame. It is built in the ASAP7
PDK at 1.188 GHz as one hardened block (`botley_mctf`) holding one hardened partition
(`mctf_grain`), 24 SRAMs and a PLL.

![layout](runs/layout.png)

## Status

The design is not signed off. The table gives each target with the latest measured figure and
the run that measured it; `signoff/pending` lists every open item.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, partition | 841.75 ps met | -144.5 ps after placement and repair (one lane spread by the placer) | runs/002, commit 957c68a |
| clk_core setup at SS, top level | 841.75 ps met | global placement only; -3014.4 ps at the partition's pins against an unrepaired partition abstract | runs/004, commit 54258cb |
| hold at FF | met | not yet measured (no clock tree) | |
| SLVT share | at most 25% of cells | 0% (the flow uses LVT and RVT only) | flow/common.mk |
| flat utilization at floorplan | 53% | 53.7% | runs/003, commit b9d8cbb |
| static IR drop | 1.6% top, 0.4% partition | not yet measured | |
| strip latency | at most 18 cycles | 15 cycles (bench_strip_latency_cycles) | sign-off bench run, commit 957c68a |
| throughput | at least 999 samples per 1000 cycles | 1000 (bench_samples_per_kcycle) | sign-off bench run, commit 957c68a |
| bench on RTL | every run passes | 12 of 12 runs pass at both levels | sign-off bench runs, commits 957c68a and f69f8f3 |
| mutants | 85% of 30 and 70% of 20 in control caught | top 83.3% and control passed, partition 73.3% and control passed | sign-off mutant runs, commit f69f8f3 |

The partition's placement (runs/layout.png) shows the lanes in red between the residual
and covariance columns and the solver in olive. Open items, each in signoff/pending: the mutant
scores, the placement slack of the partition, the top level's placement, and everything
from the clock tree on (routing, GDS, the whole sign-off run).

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
| runs/ | table of runs, run records, layout pictures and report excerpts |

## Tools

`signoff` (the installed sign-off command) is required, with OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy.

## Commands

| command | what it does |
|---|---|
| `make test` | the landing checks (the same as `.ci/run`): model tests, unit benches, sign-off of function and constraints at both levels, the partition's flow through global placement, the top level's floorplan, and the floorplan check |
| `make grain-place`, `make top-place` | the flow of one level up to placement (`grain-place-repair`, `top-place-repair` add timing repair) |
