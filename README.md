# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition: 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 SRAM macros) and four bank partitions (`prf_bank`, five SRAM
macros each).

Status: trial netlist. The design is not signed off.

## Targets and results

Figures below name the run and commit that produced them.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS | 800 MHz | not measured yet | |

## What is closed and what is open

Nothing is signed off yet. Open items stand in `signoff/pending` and
`tb/pending`.

## Layout

The repository holds one design:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `macros/` | simulation models of the SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the implementation stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the sources of each level for sign-off |
| `doc/` | specification, plan, interface, review and integration notes |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command,
which is the project's sign-off and must be installed on the machine.

## Tests

The test command, which `.ci/run` calls:

    make ci
