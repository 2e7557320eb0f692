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
| clk_core setup at SS | 841.75 ps met | not yet measured | |
| hold at FF | met | not yet measured | |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | flow setting |
| flat utilization at floorplan | 53% | not yet measured | |
| static IR drop | 1.6% top, 0.4% partition | not yet measured | |
| strip latency | at most 18 cycles | not yet measured | |
| throughput | at least 999 samples per 1000 cycles | not yet measured | |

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
| `make grain-place`, `make top-place` | the flow of one level up to placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
