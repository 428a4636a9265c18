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

*Global placement of run `place-9`: 16 way SRAMs in four columns at the
centre, the three store-data copies west and east, store-buffer entries
(green) beside the west copies, set state (yellow) at the channel mouths, fill
stages (cyan) in the south and north strips.*

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
collision rules in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its testbench and mutants, and the flow reaches global placement with setup
met at the slow corner. The clock tree, routing, GDS and the full `signoff`
run have not been completed, so every layout, power and sign-off figure below
is still open. The figures come from the commits that each row names, up to 29a1f6c;
the RTL at 6685315 is that of `place-9`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained rate, `ops_per_cycle` | at least 2.99 | 3.000 | bench `test=workload`, 9dd1a8c |
| Load address to forwarded bytes | at most 5 cycles | 4 | bench `test=workload`, 9dd1a8c |
| Store to alias fault | at most 4 cycles | 4 | bench `test=workload`, 9dd1a8c |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff --only mutants`, 9dd1a8c |
| Store-buffer entries | 32 to 44, nearest 48,000 cells | 38 (48,028 by the cost line) | `synth-32`, `synth-40` |
| Cells after synthesis (ceiling 96,000) | about 48,000 with clock tree and repair | 42,159 synthesized, 46,041 placed | `place-9`, 6c3b2be |
| Setup at SS with 5% OCV, 40 ps uncertainty | met at sign-off | +86.3 ps at global placement, ideal clocks (SRAM paths are estimates) | `place-9`, 6c3b2be |
| Hold at SS and FF, 10 ps uncertainty | met at sign-off | not measured with a clock tree | none |
| SLVT share | at most 25% of cells | 8.77% at placement | `make vt-share` on `place-9` |
| Core utilization | 52% at the start | 52.27% | `make check-floorplan`, `place-9` |
| Cell area in each compare channel | at most 70% of its sites | 34.5% and 31.4% | `make check-floorplan`, `place-9` |
| Static IR drop | at most 3% per rail | not run | none |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 set in the flow, not routed | none |
| DRC, LVS, antennas | no class beyond a stock block's | not run | none |
| Scan chains | 8 on `clk`, 1 on `pclk` | 922 to 924 flops on each `clk` chain, 52 on `pclk`; `make scan-shift` flushes all 9 chains | `place-9`, 6c3b2be |

## Closed and open

Closed:

- Full-size RTL of every unit, with 38 store-buffer entries set from the
  synthesis count, and a passing bench of six runs against the reference model
  in `tb/mob_ref_pkg.sv`, including directed tests for each design-review
  finding that a bench can show and the four cases S1 to S4.
- Both Murphi models pass (`make model`, run `model-1`), and each broken copy
  fails (`make model-bad`).
- Placed setup timing at SS, with scan flops, clock gates, OCV and uncertainty
  in, on the designed floorplan (`place-9`).
- CI: `signoff run --only lock,design,bench,mutants`, the flow to global
  placement with its own stops, `signoff --early` on the placed database, and
  the floorplan check with its failing case.

Open:

- Clock tree, routing, GDS, the hand-off views and the full `signoff run`
  in both modes. Hold, IR drop, DRC, LVS and antennas are therefore not known.
  The stages exist (`make cts`, `route`, `final`, `eco`, `views`) and were
  tried once, up to global routing, on the old placement of `place-1`
  (`route-1`): the balanced tree held gated and free registers within about
  20 ps, and hold repair stopped at -44 ps on an unbuffered scan input.
- Coverage has not been measured, and RTL freeze is not declared.
- One mutant survives (the load ports are allowed back one cycle early in the
  insert-queue ready); the queue never overflows either way, so no port-level
  test tells them apart. The ready rule holds the load ports for one record
  more than it needs to, which costs rate only under bank conflicts.
- The workload run commits a region even when one of its loads was replayed;
  the data checks still run, but the workload does not model the rerun.
- The pipeline model leaves out the full-size pointer arithmetic and the drain
  rate (see the specification, Model results).
- The four-state reset check (`make xcheck`) does not run on the current RTL:
  Icarus rejects the loop-indexed writes of the set-index predecode in
  `mob_lpt_bank` ("Array index expressions must be constant here"). A
  generate-loop form that Icarus reads passed the check, but synthesized 186
  more cells and global placement diverged on it (GPL-0305), so the placed RTL
  was kept and the check is out of CI until the two agree.
- Port-register skew and clock insertion are left to `signoff`'s `clocks`
  check, which measures them once a tree exists.
- The ECO revision `mob_eco` is not started.

## Tools

The project needs the installed tools of the machine and nothing from outside
it:

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off: lock, design, bench, mutants, early constraint checks, and the full run |
| OpenROAD-flow-scripts in `$FLOW_HOME` with the `asap7` platform | synthesis (Yosys with `read_slang`), floorplan, placement, clock tree, routing |
| Verilator | the testbench, through `signoff` |
| Icarus Verilog | the four-state reset check and the scan shift simulation |
| rumur (Debian package, installed by `make model`) | the Murphi models |

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench and mutants by `signoff`, the flow to global placement, `signoff --early` on the placed database, the floorplan check and its failing case |
| `make bench` | `signoff run signoff/mob.toml --only lock,design,bench` |
| `make function` | the bench with mutants |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching |
| `make check-floorplan` | utilization, keep-outs, channel density, pin sides, macro orientation, chains and routing layers of the placed design |
| `make xcheck`, `make scan-shift`, `make vt-share` | the project's own checks of what `signoff` does not measure, each with a `-bad` target that must see it fail |
| `make model` | the two Murphi models (outside CI) |

`.ci/run` installs what it needs and calls `make ci`. Build results go to
`build/`.
