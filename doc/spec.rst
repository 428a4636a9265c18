Memory-order buffer
===================

The memory-order buffer (``mob``) sits beside the L1 data cache of one core of
the translating VLIW application core. Translated code hoists loads above
stores, and the block holds every store of the current region until retire
commits the region or rolls it back. While it holds them it forwards their bytes
to loads, records every protected load, and raises an alias fault when a store
hits a recorded load. Committed stores drain in order through a two-line write
combiner to the L1 as 512-bit line writes. The front end's 600-bit L2 fill bus
passes through the block in two register stages.

The block is one flat level, built in ASAP7 for 800 MHz. It holds about 48,000
cells and 19 SRAM macros. Its ECO revision, which adds a byte-precise alias
check, is the level ``mob_eco``. The ports and registers, with every rule that
you need to verify them, are specified in :doc:`interface`. Chip integration is
covered in :doc:`integration`.

Interfaces
----------

A transfer on a valid/ready interface happens at a rising edge of ``clk`` where
both signals are high. Budgets are external delays measured from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 46 14 18

   * - Interface
     - Ports
     - Edge
     - Clock, budget
   * - Load ports 0 and 1
     - ``ldN_valid``, ``ldN_addr[39:0]``, ``ldN_size[1:0]``, ``ldN_slot[2:0]``,
       ``ldN_protect``, ``ldN_ready``
     - west
     - ``clk``, in 560 ps, out 625 ps
   * - Store port
     - ``st_valid``, ``st_addr[39:0]``, ``st_data[63:0]``, ``st_mask[7:0]``,
       ``st_ready``
     - west
     - ``clk``, in 560 ps, out 625 ps
   * - Forwarded data 0 and 1
     - ``fwdN_valid``, ``fwdN_data[63:0]``, ``fwdN_mask[7:0]``, ``fwdN_replay``
     - west
     - ``clk``, out 625 ps
   * - Retire
     - ``ret_commit``, ``ret_rollback``
     - west, middle
     - ``clk``, in 680 ps
   * - Alias fault
     - ``alias_fault``, ``alias_slot[2:0]``, ``alias_overflow``
     - west, middle
     - ``clk``, out 560 ps
   * - Drain to the L1
     - ``l1_wr_valid``, ``l1_wr_addr[33:0]``, ``l1_wr_data[511:0]``,
       ``l1_wr_mask[63:0]``, ``l1_wr_ready``
     - east
     - ``clk``, 500 ps both ways
   * - Fill bus
     - ``fill_in_data[511:0]``, ``fill_in_ecc[63:0]``, ``fill_in_ctrl[23:0]``
       in, ``fill_out_*`` of the same widths out
     - in south, out north
     - ``clk``, in 680 ps, out 625 ps
   * - APB3
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - south-west corner
     - ``pclk``, 4 ns
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - west, middle
     - ``rst_n`` in 560 ps
   * - Scan
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south-west corner
     - 4 ns in shift

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - Core
     - ``clk``
     - 1.25 ns
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The block has two modes. In ``func`` both clocks run at their functional rates.
In ``shift`` every chain shifts on its own clock at 100 MHz while ``scan_en``
is 1. The shift constraints leave ``scan_en`` free, so its transition into
every scan flop and clock gate is timed there with the 4 ns budget of every
shift port, on the clock of each register, and the functional constraints hold
it at 0 in sign-off. Chains 0 to 7 are on ``clk`` and chain 8 is on ``pclk``, so no chain
mixes the clocks. Every clock gate is an ASAP7 ICG cell whose test enable is
driven by ``scan_en``. The two explicit gates of the fill pipeline sit behind
the wrapper ``mob_icg``, and synthesis adds a gate for every enable register of
eight or more flops (242 in run ``place-9``, so 244 gates in all). Setup and
hold uncertainty are 40 ps and 10 ps in both modes, with 5% OCV on cells and
nets.

``rst_n`` and ``presetn`` are active low and synchronous to their own clocks,
because ASAP7 has no scan flop with an asynchronous reset. ``rst_n`` is
registered once at the west edge, and that register resets the core domain and
holds the load, store and line-write handshakes off. ``presetn`` is registered
once in the APB slave. Each domain can be reset alone. A core reset empties the
store buffer, the combiner and the protection state and returns the registers
to their reset values. An APB reset returns the APB slave to idle and leaves
the core side untouched. The register crossing is a four-phase handshake whose
core-side half is reset by ``presetn`` (synchronized to ``clk``) and not by
``rst_n``, so that an access never hangs on a core reset. The exact behaviour
at the ports around each reset is given in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Unit
     - Module
     - Contents
   * - Top
     - ``mob``
     - west-edge request registers, reset register, port readies
   * - Store buffer
     - ``mob_sb``
     - ``SB_ENTRIES`` entries of doubleword address and byte mask in flops,
       head, drain, commit and tail pointers, the store's merge search, the
       data write pipeline, three data copies
   * - Store-buffer search
     - ``mob_sb_search``, one per load port
     - one-cycle compare of every entry, youngest-match select, replay cover
   * - Forwarding
     - ``mob_fwd``, one per load port
     - data copy read, write overlay, ``fwdN`` output registers
   * - Write combiner
     - ``mob_wcb``
     - drain candidate, two 64-byte lines with byte masks, L1 write port
   * - Load-protect table
     - ``mob_lpt`` with two ``mob_lpt_bank``
     - in each bank its own load registers, predecoded set selects, set state,
       insert queue, eight way SRAMs and compare fold, then the fault pipeline
   * - Fill pipeline
     - ``mob_fill``
     - two register stages for 600 bits
   * - APB slave
     - ``mob_apb``
     - APB3 slave in the ``pclk`` domain and its half of the handshake
   * - Registers
     - ``mob_csr``
     - control, status and three counters in the ``clk`` domain
   * - Wrappers
     - ``mob_icg``, ``mob_sync``, ``mob_lptram``, ``mob_sbram``
     - clock gate, two-flop synchronizer, the two SRAM types

Pipeline
--------

Cycle n is the cycle at whose ending edge a transfer is accepted. The request
registers at the west edge load at that edge, so stage 1 of every request is
cycle n+1.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Load on port N
     - Store
   * - n
     - accepted, address and decoded bytes registered at the west edge, a
       protected load's set, tag, bytes and slot registered in its bank with
       the set index predecoded
     - accepted, doubleword address, data and mask registered, set index
       predecoded in the store's bank
   * - n+1
     - every valid entry compared, youngest match and cover registered, a
       protected load takes a way and writes its record or queues it
     - merge search of the region's entries, entry address and mask updated,
       the eight ways of the store's bank read, fill count and overflow
       registered
   * - n+2
     - data copy N read at the selected entry
     - ways and pending records compared and folded into the bank's fault flop
   * - n+3
     - copy output merged with a write of the same edge, ``fwdN`` registers
       loaded
     - three data copies written, alias register loaded
   * - n+4
     - ``fwdN_valid`` on the port
     - ``alias_fault`` on the port

Load
~~~~

The request register holds the load's bytes, decoded from the low address bits
and ``ldN_size``. In n+1 ``mob_sb_search`` compares address bits 39 to 3 with
every valid entry. Among the entries that match and share a byte with the load
it selects the youngest, so the entries below the tail pointer win over those
at or above it after the pointer wraps. It registers the entry index, the
selected entry's bytes (its mask AND the load's bytes) and a cover, which is
the OR of those bytes over every matching entry. In n+2 the index addresses
data copy N, whose read edge is the end of n+2. In n+3 the copy output is
merged and registered in the ``fwdN`` output register, so the response is on
the ports in n+4. Bytes outside ``fwdN_mask`` are driven as 0.

``fwdN_replay`` is set when the cover holds a load byte that the selected entry
lacks. An older entry then has a byte that the youngest does not, and the L1
would merge stale bytes for it.

A store writes its data copies at the end of its n+3. When that write lands on
the entry that a load reads at the same edge, the copy returns the old word. The
forwarding stage then takes the written bytes from the write pipeline one cycle
later and overlays them, so a load that saw the new entry mask also gets the
new bytes.

Store
~~~~~

A store with an empty mask is accepted and does nothing further. Any other
store compares its doubleword in n+1 with the gated entries of the current
region. On a match it merges into that entry (mask OR). Otherwise it is
allocated at the tail. The entry's address and mask flops take the store at the
end of n+1. The data travel two more register stages and are written into the
three copies through their bit write masks at the end of n+3. A region
therefore holds at most one gated entry for each doubleword, and replay can
only come from committed entries, which drain.

Writing the copies two cycles after the flops makes the merge exact for every
load. A load accepted in n or earlier searches before the mask changes and
reads the copy before the write, so it gets the bytes from before the merge. A
load accepted in n+1 sees the merged mask and reads at the write edge through
the overlay. Later loads read the written copy. No merge causes a replay.

In the same n+1 the set index addresses all eight way SRAMs of the store's
bank, and the set's fill count and overflow bit are registered. A protected
load of the same cycle that finds the set full counts as overflow here,
because it leaves no record to compare. In n+2 the eight records and the
bank's pending records are compared with the store's tag and folded, with the
overflow bit, into the bank's fault flop. A way takes part only when it lies
below the fill count and no queued record holds it, because its SRAM word may
still be a record of an earlier region. In n+3 the alias register at the west
edge takes the fault, so ``alias_fault`` is on the port in n+4.
``alias_slot`` gives the slot of the lowest hitting way, with the queued
records after way 7 in age order, and ``alias_overflow`` is set when the set
had overflowed.

In the ECO revision ``mob_eco`` each of these compares also needs the
store's mask and the record's mask to share a byte while ``CTRL`` bit 0 is
set. The base already keeps the load's mask in the SRAM word and in each queue
entry, and carries the compare with the enable tied to 0, which synthesis
removes. The ECO makes the enable a register and adds, in each bank, the 8-bit
``snoop_mask`` register that takes the store's mask beside its set and tag in
n+1, and the overlap term at the 16 ways and 8 queue entries. The overflow bit
is not masked, since an overflowed set keeps no record to compare. The rules
are given in :doc:`interface`.

Protection record
~~~~~~~~~~~~~~~~~

A record holds the tag (address bits 39 to 11), the load's byte mask and its
slot, in bits 39 to 0 of the 64-bit word. Address bit 3 selects the bank and
bits 10 to 4 the set. The set state of each of the 256 sets is a 4-bit fill
count and an overflow bit, in flops. Ways fill in order, port 0 first when
both loads go to one set. A protected load to a full set sets overflow and
writes nothing.

Each bank registers its own protected loads, steered by address bit 3 as they
are accepted, and the west-edge load registers serve only the store buffer.
The bank also registers the set index of both load ports and of the store in
predecoded form, as 8 high lines (index bits 6 to 4) and 16 low lines (bits 3
to 0). A set is then selected by the AND of one high and one low line. Writes
select with ``set_high`` and ``set_low``. Reads select with a second copy of
the high lines (``read_high``), which is registered empty in the cycle after a
commit, rollback or reset. The registers sit in the bank and the decode ahead
of them because, with one shared load register and a binary index, the reads
and writes of the state missed the cycle by up to 178 ps (runs ``place-2`` and
``place-3``).

A record is written to its way at the end of its n+1. It waits instead in the
bank's insert queue when a store reads the bank in that cycle, or when port 1
needs the way SRAM that port 0 writes. The queue holds at most four records,
each with its set, way, tag, mask and slot. The queue head is written to its
way in a cycle where no store reads the bank and neither port writes that way.
A store compares the queue as it stands in its n+2, which holds only records of
loads accepted no later than the store. It therefore sees every protected load
accepted in its own cycle or earlier in the region and none accepted after it.

The load readies are registered. While they are high they stay high only if
both queues are empty at the end of the cycle, and while they are low they rise
once each queue holds at most two records. Loads accepted in a cycle can add two
records to a queue in the next cycle, so this keeps the four entries from
overflowing. ``st_ready`` falls with them (see :doc:`interface`).

Commit and rollback
~~~~~~~~~~~~~~~~~~~

Each arrives as a one-cycle pulse and acts in its arrival cycle c on everything
accepted before c, including stores and records still in the pipelines.
Requests accepted in c belong to the next region.

* Commit moves the commit pointer to the tail, counting a store allocated in c,
  so every gated entry becomes committed.
* Rollback moves the tail back to the commit pointer, clears every gated entry
  and drops the store in its stage 1.
* Both empty the insert queues at the end of c. The set state is emptied
  through one flop in each bank (``cleared``), which the pulse or a core reset
  sets at the end of c. In c+1 every read sees the state empty, and at the end
  of c+1 every set that no load accepted in c writes is emptied. The state
  therefore acts as if it had been cleared at the end of c, and the records of
  loads in their stage 1 in c are dropped. The pulse cannot reach the 1,280
  set-state flops directly in the 530 ps left after its budget.
* Rollback also drops the snoop of a store in its stage 1 and clears the bank
  fault flops and the alias register. The faults of stores accepted in c−3 to
  c−1 are therefore cleared. The fault of the store accepted in c−4 is on the
  port in c and stays, because clearing it would need 680 + 560 + 40 ps of the
  1,250 ps before any cell.
* Commit and rollback in one cycle is illegal for retire. Rollback wins.

Retire must send a commit no sooner than five cycles after the region's last
store was accepted, so that the store's alias result has been seen.

Drain
~~~~~

Committed entries drain in order, one per cycle, through data copy 2.

#. The oldest committed entry not yet drained is loaded into the drain
   candidate register.
#. In the candidate cycle the combiner decides whether the store joins the
   newest line, and copy 2 is read at the end of the cycle. The read waits a
   cycle when a copy write lands on the same entry at that edge, which only a
   store committed in its own stage 1 can cause. It also waits while a new line
   is needed and both lines are occupied.
#. In the next cycle the copy output is merged into its line.

A store joins a line only when that line is the most recently opened one, is
still open and holds the same 64-byte line. Otherwise the newest line closes
and a new one opens. A line also closes when its mask is full and when no
committed store is left to drain. The two lines form a FIFO, and the older line
drives the L1 port once it is closed. Lines reach the L1 in the order they were
opened. A commit in cycle c can therefore give ``l1_wr_valid`` in c+4 at the
earliest.

When the L1 accepts a line write in cycle w, every entry from the head to the
line's last entry stays in the search through w+3 and is freed at the end of
w+3. Loads accepted up to w+2 find the bytes in the buffer, and the L1 must
show the write to loads accepted in w+3 or later. A freed entry is reallocated
by a store no earlier than the cycle after it is freed, and its copies are
written two cycles after that, so every load that selected the entry has read
it first.

Fill bus
~~~~~~~~

``fill_in_ctrl`` is registered in both stages every cycle and is reset by the
core reset. Data and ECC are registered only when the valid bit
``fill_in_ctrl[0]`` is set, each stage behind its own ``mob_icg`` enabled by the
valid bit entering it. A beat on the inputs in cycle n is on the outputs in
n+2. Stage 1 is placed near the south edge and stage 2 near the north edge, and
the block owns the timing of both stages.

APB
~~~

``mob_apb`` registers ``presetn``, holds address, write data and a request level
stable, and keeps ``pready`` low until the acknowledge has come back through a
two-flop synchronizer. On the ``clk`` side ``mob_csr`` synchronizes the request
and serves it once on its rising edge. It answers with the read data and an
error bit, which is set when the core domain was in reset at that moment, in
which case the access has no effect. The request buses cross without a
synchronizer and are bounded by a 1,250 ps maximum delay, because they are
stable from before the request rises until after the acknowledge falls.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 8 40

   * - Use
     - Macro
     - Size (um)
     - Count
     - Ports used
   * - Load-protect ways, 2 banks of 8
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 16
     - single port, read by stores, written by records
   * - Store data, one copy per reader
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 3
     - one write port with bit mask, one read port

The way SRAMs are ``u_lpt.bank[b].u_bank.way[w].u_ram.u_macro`` and the data
copies ``u_sb.data_copyN.regfile``. Copies 0 and 1 serve the load ports and
copy 2 the drain. Both macros have a typical-only Liberty view with a 218 ps
clock to output, so timing through them carries a 10% derate and is an
estimate. Their pins are on one edge, on M4, and they obstruct M1 to M4 only.
The project writes its own simulation models of both, in ``rtl/models``,
because the platform ships stubs.

Floorplan and clocking
----------------------

The die is a rectangle of aspect 1.6 with its long side east to west. The
floorplan step sizes the core from the synthesized netlist so that cells, taps
and macros fill 52% of it, because sign-off measures utilization over the core.
With cell area C, growth from the swap to scan flops G (0.0729 um² for
every flop), macro area M, tap area T, utilization u = 0.52, aspect a = 1.6 and
a core margin m = 2.16 um on every side, it takes

* the core area A = (C + G + M + T) / u,
* the die height h as the positive root of a·h² − 2m(a+1)·h + 4m² − A = 0,
  which makes (a·h − 2m)(h − 2m) = A,
* the core height h − 2m rounded to whole rows of 0.27 um, and the core width
  A divided by that height, rounded to the 0.054 um site,
* T from the rows of that core, cut around the macro halos and the corridor,
  with two end caps a row and taps alternating between rows every 25 um on
  every row piece of at least 14 um.

It solves four times, each time with the tap area of the previous core.

For run ``place-9`` (``SB_ENTRIES`` = 38) the sums were C = 5,840.7 um²,
G = 542.0 um² (7,435 flops), M = 6,480.7 um² and T = 61.0 um², so
A = 24,855 um². This gave a core of 200.56 x 123.93 um (459 rows) and a die of
204.88 x 128.25 um, aspect 1.60 (1.5975 after the rounding to rows and sites).
At 52% the core holds 12,924 um². The 19 macros take 6,481 um², which leaves
6,444 um² for standard cells with their scan growth and the taps.
``make check-floorplan`` measured 52.27% over the core with the taps as
inserted.

Regions
~~~~~~~

Macro positions come from the core box by fixed rules. The cluster is placed
between the west and east bands with 56% of the spare width on the west,
because the west holds more logic. The coordinates below are those of run
``place-9``, in um from the die origin.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Position
     - Contents
   * - West band
     - x 2.2 to 39.7, full height
     - port registers, store-buffer entries and both searches, ``fwdN`` and
       alias output registers, pins facing west
   * - Data copies 0 and 1
     - x 39.7 to 48.1, y 36.7 to 92.8
     - stacked against the cluster's west side, pins facing west
   * - Load-protect cluster
     - x 48.1 to 167.0, y 21.6 to 108.0
     - four columns of four way SRAMs, bank 0 in the west pair and bank 1 in
       the east pair
   * - Bank channels
     - x 64.8 to 84.8 and 130.3 to 150.3, 20 um wide
     - the bank's load registers, SRAM input logic, insert queue, compares and
       fold flop, between columns whose pins face each other
   * - Corridor
     - x 101.6 to 113.6, 12 um wide
     - no cells, faces only macro backs, carries the fill bus and cluster
       wiring
   * - South and north strips
     - y 2.2 to 19.6 and 110.0 to 126.1
     - fill stage 1 and bank 0's set state in the south, fill stage 2 and
       bank 1's set state in the north
   * - Data copy 2
     - x 167.0 to 175.4, y 49.7 to 77.7
     - against the cluster's east side, pins facing east
   * - East band
     - x 175.4 to 202.7, full height
     - drain candidate, combiner lines and L1 output registers
   * - South-west corner
     - south edge from x 3 to 34
     - APB slave, synchronizers, registers, APB and scan pins

Each bank's ways 0 to 3 go up its west column and ways 4 to 7 up its east
column. Macros keep a halo of 2 um to the rows. Macros in a column, and the
data copies against the cluster, are placed flush, because rows shorter than
14 um between them would lose their taps.

Seven placement regions hold the flops whose place decides the critical paths.
Each is sized for its flops at 50% density. The placer keeps every other cell
out of a region's box, so each box is only as large as its flops need.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Placement region
     - Box in ``place-9``
     - Cells
   * - ``fill_stage1``
     - x 68.6 to 146.4, y 2.2 to 7.8
     - the 600 stage-1 fill flops
   * - ``fill_stage2``
     - x 71.1 to 146.5, y 120.2 to 126.1
     - the 600 stage-2 fill flops
   * - ``set_state0``
     - x 52.0 to 97.7, y 7.8 to 19.6
     - bank 0's fill counts and overflow bits, ``cleared``, ``set_high``,
       ``set_low`` and ``read_high`` (737 cells)
   * - ``set_state1``
     - x 113.9 to 166.7, y 110.0 to 120.2
     - the same for bank 1 (736 cells)
   * - ``channel0``, ``channel1``
     - x 72.8 to 76.8 and 138.3 to 142.3, y 19.6 to 110.0
     - each bank's load registers, insert queue, snoop and fault flops (354
       cells each)
   * - ``store_buffer``
     - x 27.1 to 37.7, y 2.2 to 126.1
     - the entries and the head, commit and tail pointers (1,807 cells)

Each fill stage lies in a strip along its edge under its pin band. The two
stages connect only to their pins and to each other, and the placer would
otherwise spread them evenly from south to north, into the compare channels.

Each bank's set state is held at its channel's mouth, between the fill strip
and the macro halo and centred on the channel, bank 0 at the south and bank 1
at the north. The channel logic reads and writes it in the cycle after a load
is accepted. Left free, it spread over the whole width of the die and missed
the cycle by 263 ps (run ``place-1``).

Each bank's load registers, insert queue, snoop and fault flops are held in a
box 4 um wide on the channel's centre line. They stay next to the way SRAM
pins that they drive, and the rest of the channel stays open to the compares
and the SRAM input logic.

The store-buffer entries lie in a strip 10.6 um wide against the halo of data
copies 0 and 1, next to the load ports and the copies that they address, and
the port registers and the search logic keep the rest of the west band. The
pointers that commit and rollback move are held with the entries. Left beside
the combiner, they drew the pulses' path across the die and back (run
``place-5``).

A channel of 20 um has 16 um of rows inside the halos, so its rows hold about
16 x 86.4 = 1,382 um² of sites (1,376.4 um² on the site grid of ``place-9``).
The floorplan check holds the cells placed in each channel to at most 70% of
that (963 um²), which keeps 413 um² free for hold repair and the ECO. In
``place-9`` the two channels were filled to 34.5% and 31.4%.

Pins
~~~~

Load port 0, ``fwd0`` and the store's valid, address and mask take the south
half of the west edge, and the store data, ``st_ready``, ``fwd1`` and load
port 1 the north half. ``rst_n``, ``clk``, ``ret_commit``, ``ret_rollback``
and the alias outputs sit in the middle of that edge. The east edge carries
the 612 line-write pins, with each mask bit beside its byte, at an average
pitch of 0.20 um over M4 and M6. The 600 fill pins sit in bands 78 um wide
(0.13 um pitch on M5 and M7), on the south edge for ``fill_in`` and the north
edge for ``fill_out``, both centred on the corridor with the control bits in
the middle. The two stages are joined through the corridor and over the macros
on M7. The 83 APB pins and 19 scan pins start 3 um from the south-west corner
at 0.3 um pitch.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Role
     - Width (um)
     - Pitch (um)
     - Share of the layer
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     -
   * - M5
     - straps over cells and macros
     - 0.12
     - 5.4
     - 4%
   * - M6
     - straps over cells and macros
     - 0.288
     - 5.4
     - 11%
   * - M7
     - straps
     - 0.544
     - 10.8
     - 10%
   * - M8, M9
     - mesh
     - 1.6
     - 10.8
     - 30%

The M5 and M6 straps cross every macro and reach its M4 supply pins through the
macro grid. M9 carries the supply pins. Signals route on M2 to M7, and M8 and
M9 carry only power. For the IR analysis the mesh is fed at a bump array of
about 40 um pitch, about five by three sites over the die. The static drop must
stay within 3% of the supply on each rail, with 2.0 mW for each way SRAM and
1.5 mW for each data copy (estimates). The macros' Liberty views already hold
about 2.3 mW and 4.4 mW of clock and leakage power, so the power and IR runs
are to read run-time copies of the two views with their power groups removed
and their timing unchanged. Neither run has been made yet, and the copies are
not built yet.

Clocking
~~~~~~~~

``clk`` enters in the middle of the west edge and drives a root buffer at the
die centre, below which the tree builder makes the register tree with
``BUFx12`` on M5 estimates. The ``pclk`` tree stays in the south-west corner.
Before the tree is built, the SRAM clock pins are taken off the net and each
clock gate whose registers span more than 40 um is cloned, one copy with the
same enable and test enable for each group of its registers within 40 um,
placed at the group's centre. A gate with more than 32 registers becomes
``ICGx4``. After the tree, each gated branch that comes earlier than the
median of the ungated registers by 15 ps or more gets ``BUFx2`` cells ahead of
its gate, and each SRAM clock pin gets a buffer of its own fed from one level
above the nearest leaf. The constraints are then read again, so that port
budgets count from the built tree's mean arrival.

The budget for the tree follows from the port budgets and the derate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Budget
     - Global route of ``grt-2``
   * - Mean insertion at SS
     - 450 ps
     - 415 ps
   * - Registers on port paths, from the mean at every corner
     - ±62.5 ps
     - −38 to +57 ps (all registers)
   * - Clock-pin slew at TT
     - 60 ps
     - not measured
   * - 5% derate on the insertion, each side
     - 22 ps
     - 21 ps

The insertion carries the derate almost whole, because the branches part a
few levels below the root. The clones keep each gate's leaf nets short, so
that the global router cannot send them on detours, which moved the first fill
stage 43 ps late against the mean in ``route-7``.

Timing budgets
--------------

The table gives the time left at the slow corner before clock to output, setup
and the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Path
     - Time left
     - From
   * - Load, store, reset and scan inputs to their first register
     - 650 ps
     - 1,250 − 560 − 40
   * - ``ret_commit`` and ``ret_rollback`` to every store-buffer entry and
       pointer, the insert queues, the readies and the ``cleared`` flops
     - 530 ps
     - 1,250 − 680 − 40
   * - Fill input to stage 1, including the stage-1 clock gate enable
     - 530 ps
     - 1,250 − 680 − 40
   * - Readies, ``fwdN`` and fill stage 2 to their pins
     - 585 ps
     - 1,250 − 625 − 40
   * - Alias register to its pins
     - 650 ps
     - 1,250 − 560 − 40
   * - Line-write registers to their pins, ``l1_wr_ready`` to the combiner
     - 710 ps
     - 1,250 − 500 − 40
   * - Store-buffer search, one cycle
     - about 1,050 ps
     - 1,250 − 40, less clock to output, setup and derate of the path
   * - Way SRAM output to fold flop (estimate)
     - 970 ps, of which 100 ps is kept for the ECO
     - 1,250 − 40 − 240 (218 ps x 1.10)
   * - Data copy output to ``fwdN`` register (estimate)
     - 970 ps
     - 1,250 − 40 − 240
   * - APB ports to and from their registers
     - 5,960 ps
     - 10,000 − 4,000 − 40
   * - Register crossing buses
     - 1,250 ps
     - maximum delay, written reason in the constraints

The search is fixed to one cycle because its index addresses the data copy in
the next cycle. The fold is one cycle because the eight ways and the queue
compares meet in one flop for each bank. Commit and rollback must reach every
store-buffer entry and pointer in their arrival cycle, and the set state takes
them a cycle later through each bank's ``cleared`` flop. No partition is
hardened, because any cut would lie across one of these paths.

Run ``place-9`` met every setup path at global placement, at the slow corner
with ideal clocks, scan flops and clock gates. Its worst slack was +86.3 ps,
from ``ret_rollback`` to the load-protect ready. The set state had +174.8 ps,
the insert queues +90.3 ps and the store-buffer entries and pointers
+102.3 ps. The way SRAM inputs had more than +199 ps and the bank fault flops
+239.9 ps, both estimates. Hold was seen only with ideal clocks (−8.9 ps
before repair), and the clock tree and routing were not run.

Size
----

.. list-table:: Estimate
   :header-rows: 1

   * - Part
     - Cells, estimate
   * - Store buffer, load searches and merge search
     - 16,000
   * - Load-protect table
     - 11,000
   * - Write combiner and drain
     - 8,000
   * - Fill pipeline
     - 3,000
   * - Ports, forwarding, APB, registers
     - 4,000
   * - Clock tree, hold buffers and repair
     - 6,000
   * - Total
     - 48,000

.. list-table:: First synthesis, run ``synth-40`` (``SB_ENTRIES`` = 40)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 42,884
   * - Standard-cell area (LEF sizes)
     - 5,825.9 um²
   * - Macro area (16 x 361.15 + 3 x 234.08)
     - 6,480.7 um²
   * - Flops
     - 7,152
   * - Clock gates
     - 242
   * - Growth from the scan swap (7,152 x 0.0729)
     - 521.4 um²
   * - Cells with the estimated 6,000 clock-tree, hold and repair cells
     - 48,884

.. list-table:: Block as built, run ``place-9`` (``SB_ENTRIES`` = 38)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, macros included
     - 42,159
   * - Standard-cell area after synthesis (LEF sizes)
     - 5,840.7 um²
   * - Scan flops
     - 7,435
   * - Clock gates
     - 244
   * - Growth from the scan swap (7,435 x 0.0729)
     - 542.0 um²
   * - Cells after synthesis with the estimated 6,000 cells
     - 48,159
   * - Placed standard cells without taps, port and repair buffers included
     - 46,041

Five groups of the RTL hold 5,908 of the flops: the store-buffer entries
(38 x 47 = 1,786), the set state (2 x 128 x 5 = 1,280), the combiner lines
(2 x 617 = 1,234), the fill stages (2 x 600 = 1,200) and the insert queues
(2 x 4 x 51 = 408). Each bank adds 96 flops of its own load registers and 96 of
set selects. In ``place-9`` the 52 flops on ``pclk`` form chain 8, and the
7,383 on ``clk`` fill chains 0 to 7 with 922 to 924 flops each.

Store-buffer entries
--------------------

``SB_ENTRIES`` sets the depth of the store buffer and so the longest region. A
region can hold that many stores to distinct doublewords, less the committed
entries still waiting to drain, before ``st_ready`` holds the store port back.
It sets the size most, because every entry adds 47 flops and a 37-bit compare in
each of the three searches. It was planned at 40, with 32 to 44 accepted. The
value is the one whose cell count after synthesis, with the 6,000 clock-tree,
hold and repair cells of the estimate, comes nearest 48,000.

One entry costs (42,884 − 39,458) / 8 = 428.25 cells, from runs ``synth-40``
and ``synth-32``. On the line through both runs, 38 entries give
39,458 + 6 x 428.25 + 6,000 = 48,028 cells, 37 give 47,599 and 39 give 48,456,
so the block is built with ``SB_ENTRIES`` = 38.

.. list-table::
   :header-rows: 1

   * - ``SB_ENTRIES``
     - Run
     - Cells after synthesis
     - With 6,000 added
   * - 32
     - ``synth-32``
     - 39,458
     - 45,458
   * - 38
     - line through ``synth-32`` and ``synth-40``
     - 42,028
     - 48,028
   * - 38
     - ``place-2``
     - 41,837
     - 47,837
   * - 38
     - ``place-9``, with the bank load registers and set selects
     - 42,159
     - 48,159
   * - 40
     - ``synth-40``
     - 42,884
     - 48,884

Verification models
-------------------

The ordering and replay rules of the block are model-checked in Murphi. Two
models stand in ``model/``, and you run them with ``make model``, outside CI
(rumur, its C compiled with ``-O2 -mcx16``, 300 s limit for each model).

* ``model/mob_msg.m`` holds the messages between core, MOB and L1. It covers
  bundles, replays, faults, commit, rollback, core reset and line writes, with
  their fixed latencies. A message that a state does not expect is an error.
* ``model/mob_pipe.m`` holds the store-buffer and load-protect pipeline cycle
  by cycle at 3 entries, one set of 5 ways and 2 lines, with the stalls and
  bypasses stated above. It checks the data every load returns, that replays
  come only from committed entries, that lines leave in commit order, that the
  alias result matches a reference, and that the buffer always drains.

.. Model results begin

Model results
~~~~~~~~~~~~~

Run ``model-1`` (``make model``, two threads) gave the lines below, and
``make model-bad`` saw each model's broken copy fail.

.. list-table::
   :header-rows: 1

   * - Model
     - rumur summary
   * - ``mob_msg.m``
     - 90420 states, 4913152 rules fired in 49s, no error found
   * - ``mob_pipe.m``
     - 523472 states, 4640820 rules fired in 64s, no error found

The pipeline model found one fault of the RTL. The store-buffer ready assumed
that a store was accepted in every cycle, so after ``SB_ENTRIES`` - 1 stores
and one idle cycle ``st_ready`` stayed low with an entry free, and the region
could neither fill nor commit. The ready now counts the store accepted in the
cycle only when there is one. The bench subtest that repeats the sequence is
named in :doc:`design_review`.

The pipeline model leaves out the following.

* The buffer has 3 entries, so the wrap bits, the distance arithmetic and the
  youngest-match tree at full size are not checked.
* A doubleword has two bytes, a line holds one doubleword, and only byte 0 of
  one marked store at a time carries a 1. Byte spread over a 64-byte line is
  not covered.
* Loads are checked in their acceptance cycle, which is exact because a load
  changes no state. The ``fwdN`` output registers and their timing are left to
  the bench.
* The drain is the combiner rule of :doc:`interface` in one step. The RTL's
  candidate and read stages, the candidate hold and the early close are not
  modelled, and neither is the drain rate.
* The load-protect view has one bank and one set of 5 ways (so that the insert
  queue of 4 can fill), with whole-doubleword records and no slots.
  ``alias_slot``, ``alias_overflow``, the fault pipeline and the counters are
  not modelled. The set state is emptied at the end of the pulse's cycle, as
  the ports see it, and the RTL's ``cleared`` flop, masked reads and
  predecoded set selects are left to the bench.
* Core reset is only in the message model. APB, the fill bus, the ECO byte
  check and scan are in neither.

The message model assumes that retire sends commits at least five cycles apart,
so that no load response arrives behind two commits. The integration notes
give this as a rule for the core, and the testbench follows it.

.. Model results end
