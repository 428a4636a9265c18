# Bamako-MOB

`mob` is the speculative memory-order buffer of one core of a translating VLIW
application core. It holds the stores of the current translated region until
retire commits or rolls the region back, forwards their bytes to two load ports,
records every protected (hoisted) load in a 2,048-entry load-protect table and
raises an alias fault when a store hits one. Committed stores drain through a
two-line write combiner to the L1 as 512-bit line writes, and the front end's
600-bit fill bus passes through in two register stages. The block is one flat
level in ASAP7 at 800 MHz with 19 SRAM macros (16 `fakeram7_128x64` way
memories and 3 `fakeregfile_64x64` store-data copies).

![Placed layout of mob, run place-9](runs/place-9.png)

*Global placement of run `place-9` (unchanged in `place-10`): 16 way SRAMs in
four columns at the centre, the three store-data copies west and east,
store-buffer entries (green) beside the west copies, set state (yellow) at the
channel mouths, fill stages (cyan) in the south and north strips.*

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
collision rules in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL is frozen (see below). The first
full pass (`route-2`, the flow of commit f3e0025 and the SLVT fill list of
b0fb9bf on the placement of `place-9`) reached a GDS, with the detailed router
stopped after its first iteration. `signoff` judged it by groups: logic,
layout and timing on the routed database, then the decks on the GDS. Logic
equivalence, the RTL match, crossings, structure, placement, macros, grid,
constraints, power and IR drop pass. Setup misses by 642.5 ps and hold by
175.6 ps, port-register skew is 172 ps, slew and capacitance limits fail on
the long load-protect nets, and the router left 49,830 markers, which show as
2,035 DRC violations and 2,242 shorts in LVS. Each miss stands in `signoff/pending`. The causes and the
changes for the next pass are in `runs/route-2.rst`. The figures below come
from the commits and runs that each row names.

## RTL freeze

The RTL is frozen at commit 6685315 (the files under `rtl/` have not changed
since). The first full pass called for no RTL change: its timing misses come
from long routed nets, weak scan-flop drivers and the clock tree, which are
the flow's to mend. At freeze the core is 200.56 x 123.93 um and the die
204.88 x 128.25 um, which gives 52.27% utilization over the core at the
floorplan (`make check-floorplan`).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained rate, `ops_per_cycle` | at least 2.99 | 3.000 | bench `test=workload`, be3b5ec |
| Load address to forwarded bytes | at most 5 cycles | 4 | bench `test=workload`, be3b5ec |
| Store to alias fault | at most 4 cycles | 4 | bench `test=workload`, be3b5ec |
| Line and branch coverage, all runs | 90% each | 100% of lines, 99.5% of branches (190 of 191) | `make function` in CI, be3b5ec |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make function` in CI, be3b5ec |
| Store-buffer entries | 32 to 44, nearest 48,000 cells | 38 (48,028 by the cost line) | `synth-32`, `synth-40` |
| Cells (ceiling 96,000) | about 48,000 with clock tree and repair | 42,159 synthesized, 46,050 placed, 66,706 instances after the tree and its repair, 14,862 of them hold buffers | `place-10`, `route-2` |
| Setup at SS with 5% OCV, 40 ps uncertainty | met at sign-off | −642.5 ps at SS, 3,541 of 24,003 endpoints (+86.3 ps at placement with ideal clocks); SRAM paths are estimates | `signoff` slack, `route-2` |
| Hold at SS and FF, 10 ps uncertainty | met at sign-off | −175.6 ps at SS, −132.0 ps at FF, on scan inputs in both modes | `signoff` slack, `route-2` |
| SLVT share | at most 25% of cells | 8.77% at placement | `make vt-share`, `place-10` |
| Core utilization | 52% at the start | 52.27% at the floorplan, 59.6% routed with the tree and repair cells | `make check-floorplan`, `place-10`; `signoff` placement, `route-2` |
| Cell area in each compare channel | at most 70% of its sites | 34.5% and 31.4% | `make check-floorplan`, `place-10` |
| Global-route overflow | none | none, with the upper layers' derating lowered | `route-2`, `route-3` |
| Port-register skew, clock insertion | within the sign-off limit (62.5 ps) | skew 172.1 ps at SS, insertion 513 ps at SS and 313 ps at FF | `signoff` clocks, `route-2` |
| Power at the typical corner | reported | 59.1 mW, 36.6 mW of it in the macros (estimates) | `signoff` power, `route-2` |
| Slew and capacitance | Liberty's and the SDC's limits | 1,984 pins over the slew limit and 33 over capacitance at SS | `signoff` electrical, `route-2` |
| Static IR drop | at most 3% per rail | 1.78% on VDD, 1.67% on VSS, fed at the bumps (SRAM power is the specification's estimate) | `signoff` ir, `route-2` |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | `route-2` |
| Router markers, DRC, LVS, antennas | none beyond a stock block's | 49,830 router markers after iteration 0; DRC 2,035 violations of 17 rules; 2,242 shorts in LVS; ASAP7 has no antenna rules | `signoff` drc and lvs, `route-2` |
| Scan chains | 8 on `clk`, 1 on `pclk` | 922 to 924 flops on each `clk` chain, 52 on `pclk`; `make scan-shift` flushes all 9 chains | `place-10`, f3e0025 |
| No path from `rst_n` to an output, nor from `ret_rollback` to `alias_fault` | none | none | `make no-path`, `place-10` |
| Control outputs known after reset, four-state | every one | all 13 known on the netlist | `make xcheck`, `place-10` |

## Closed and open

Closed:

- Full-size RTL of every unit, with 38 store-buffer entries set from the
  synthesis count, and a passing bench of six runs against the reference model
  in `tb/mob_ref_pkg.sv`, including directed tests for each design-review
  finding that a bench can show and the four cases S1 to S4. Coverage and
  mutants meet their bars, with no surviving mutant.
- Both Murphi models pass (`make model`, run `model-1`), and each broken copy
  fails (`make model-bad`).
- Placed setup timing at SS with ideal clocks, on the designed floorplan
  (`place-9`, unchanged in `place-10`).
- On the routed database of `route-2`: logic equivalence, the RTL match,
  crossings, structure, placement, macros, the supply grid, power and static
  IR drop at the bumps (`signoff`).
- The project's own checks on the placed netlist: four-state reset
  (`make xcheck`), scan shift through all nine chains, SLVT share and the
  no-path check of design review R7 and R8, each seen to fail on its bad case.
- CI: `signoff run --only lock,design,bench,coverage,mutants`, the flow to
  global placement with its own stops, `signoff --early` on the placed
  database, the floorplan check and the project's own checks, each with its
  failing case.

Open:

- Timing is not met. In `route-2` setup misses by 642.5 ps and hold by
  175.6 ps at sign-off. A few weak scan flops in
  the load-protect banks drive nets that global routing takes 2 to 5 times
  their length, and bank 0's logic lies partly over bank 1. The 20 ps hold
  margin with the 5% derate on a 470 ps tree asked for about 15,000 hold
  buffers. `runs/route-2.rst` gives the figures and the changes planned for
  the next pass.
- Detailed routing stops after iteration 0, and the router leaves 49,830
  markers, four fifths of them on M2 to M4. The GDS holds them, so DRC and
  LVS fail.
- `signoff` has judged `route-2` only by groups, and its function group and
  `--record` have not run on a layout, so `runs/signoff.csv` does not exist.
- The scripted ECO on the routed database (`make eco`) and the hand-off views
  (`make views`) have not run, and `make signoff` has not run from a clean
  checkout. Its stages ran separately: the repository's flow to global route
  (`route-3`) and the first pass to GDS (`route-2`).
- The power grid has M7 straps (about 10% of M7) besides the M8 and M9 mesh,
  to join the M6 straps to M8.
- The `mob_eco` revision is not started.
- Known weaknesses of the checks:
  - The workload run commits a region even when one of its loads replayed.
    The data is still checked.
  - The pipeline model leaves out the full-size pointer arithmetic and the
    drain rate.
  - The load-ready check reads the insert-queue rule as exact in both
    directions, so a design that held the readies low longer would fail it.
  - The four-state check samples at clock edges only, and its SRAM models
    ignore an unknown enable instead of corrupting a word.
  - The scan shift uses the kit's RVT models with a 20 ps clock-to-output
    delay, so it is not an at-speed test.

## Tools

The project needs the installed tools of the machine and nothing from outside
it:

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off: every check of the block, in CI the function checks and the early constraint checks |
| OpenROAD-flow-scripts in `$FLOW_HOME` with the `asap7` platform | synthesis (Yosys with `read_slang`), floorplan, placement, clock tree, routing, GDS |
| Verilator | the testbench, through `signoff` |
| Icarus Verilog | the four-state reset check and the scan shift simulation, both on the netlist |
| rumur (Debian package, installed by `make model`) | the Murphi models |

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow to global placement, `signoff --early` on the placed database, the floorplan check, and the project's own checks, each with its failing case |
| `make bench` | `signoff run signoff/mob.toml --only lock,design,bench` |
| `make function` | the bench with coverage and mutants |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching |
| `make cts`, `grt`, `route`, `final`, `eco`, `views` | clock tree, global and detailed routing, GDS, the scripted ECO on the routed database and the hand-off views |
| `make signoff` | rebuild to the hand-off views, run `signoff` in full, then the project's own checks on the final database (outside CI) |
| `make check-floorplan` | utilization, keep-outs, channel density, pin sides, macro orientation, chains and routing layers of the placed design |
| `make xcheck`, `make scan-shift`, `make vt-share`, `make no-path` | the project's own checks of what `signoff` does not measure, each with a `-bad` target that must see it fail |
| `make model` | the two Murphi models (outside CI) |

Port-register skew, clock insertion and utilization over the core are
figures of the `clocks` and `placement` checks of `signoff`, so the project
has no script of its own for them.

`.ci/run` installs what it needs and calls `make ci`. Build results go to
`build/`.
