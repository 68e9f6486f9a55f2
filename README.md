# Marjoram-TBN

Marjoram-TBN is the tile binner of a mobile GPU's geometry front end. It takes post-transform vertices and triangles from the shader-output buffer, clips triangles that cross the near plane or the guard band, projects and sets up each triangle in 16.8 fixed point, restores draw order, and appends an entry to the list of every screen tile that a triangle covers, through the L2 write port. It is built on ASAP7 at 800 MHz with a seven-layer stack (M1 to M7), about 50,000 cells and 20 SRAM macros, as one flat level `tbn` with the top module `tbn_top`.

The block is not signed off. See "Status" below.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| gpu_clk setup at SS, func | 1.25 ns, slack >= 0 | not yet measured | |
| small-triangle rate | <= 3 cycles a triangle | not yet measured | |
| walk rate x lanes | <= 4 | not yet measured | |
| first list write | <= 40 cycles | not yet measured | |
| SLVT share | <= 35% of cells | not yet measured | |
| static IR drop | <= 3% a rail | not yet measured | |
| grid share of M6 and M7 tracks | <= 30% each | not yet measured | |

## Status

Work in progress: specification, reference model, RTL, testbench and the flow through placement.

## Using the repository

You need the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off).

Point `build/` at a folder outside the checkout before you start, for example `ln -s /var/cache/marjoram-tbn/build build`.

The test command, which continuous integration runs, is:

    make ci

The documents are in `doc/`: the plan (`doc/plan.rst`), the interface specification (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the review table (`doc/design_review.rst`). Run records are in `runs/`.
