Interface of the fossa-LBIST hub
================================

This note gives what is seen at the ports and registers of ``lbist_hub`` and
``lbist_slice``. The testbench and the reference model are written from it.
Every number that verification needs is given here once. Bit 0 of a bus is its
least significant bit, and a field written ``[a:b]`` is little-endian.

Clocks, modes and resets
------------------------

All logic runs on ``clk`` or on ``axi_clk``, which is ``clk`` gated on every
second edge by an ICG, so both are one synchronous domain. ``clk`` runs at
1.1 GHz (0.909 ns) and ``axi_clk`` at 550 MHz from release 2.0, and at
1.0 GHz and 500 MHz in releases 1.x.

``axi_clk`` rises at every rising edge of ``clk`` at which ``axi_clk_phase``
(sampled by that edge) is 1. The phase register is never held by a reset. In
every cycle in which both internal reset copies are low it loads 0, and in
every other cycle it toggles, so ``axi_clk`` keeps running through either reset
alone. An AXI master samples and drives the ``s_axi_*`` ports on the rising
edges of ``clk`` at which ``axi_clk_phase`` is 1.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - notes
   * - ``func``
     - 0
     - 0
     - 1.1 GHz (1.0 GHz in releases 1.x)
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - every clock gate held open, ``axi_clk`` equal to ``clk``, chains shift

Both resets are synchronous and active low. Each is registered at its pin and
then fanned out through one more register stage, so a reset acts on the logic
two cycles after it is sampled at the pin. The slices' copy takes two stages
of its own after the pin register, so all eight slices see it together, one
cycle later still. A testbench must hold a reset low for
at least 8 cycles of ``clk`` and must judge no output before that.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - clears
     - keeps running
     - port behaviour while low
   * - ``rst_n``
     - slices, AXI register file, ring, March sequencer, summary, wavefront
       merge, interrupt
     - clock divider, corridor registers, AXI protocol engine
     - ``link*_tx`` and ``link*_group`` are 0; ``wf_*_in_ready`` and
       ``wf_*_out_valid`` are 0; ``tile_cmd_valid`` and ``tile_rsp_ready``
       are 0; ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0;
       ``irq`` is 0
   * - ``s_axi_aresetn``
     - AXI protocol engine
     - everything else, including the slices' tests
     - every ``s_axi_*`` ready and valid output is 0

An AXI transfer that was accepted before ``rst_n`` fell, and whose response
has not been given, is answered with SLVERR (read data 0). A ring response
that arrives for a request whose AXI transfer was dropped by
``s_axi_aresetn`` is discarded. After either reset ends, the first transfer
offered is accepted and answered normally.

Top-level ports
---------------

.. list-table:: ``lbist_hub`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset
   * - ``axi_clk_phase``
     - out
     - 1
     - clk
     - 1 in the core cycle that ends with an ``axi_clk`` edge
   * - ``irq``
     - out
     - 1
     - clk
     - OR of the enabled interrupt status bits
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - AXI reset
   * - ``s_axi_aw*``
     - 
     - 
     - axi_clk
     - ``awaddr[15:0]``, ``awvalid`` in; ``awready`` out
   * - ``s_axi_w*``
     - 
     - 
     - axi_clk
     - ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid`` in; ``wready`` out
   * - ``s_axi_b*``
     - 
     - 
     - axi_clk
     - ``bresp[1:0]``, ``bvalid`` out; ``bready`` in
   * - ``s_axi_ar*``
     - 
     - 
     - axi_clk
     - ``araddr[15:0]``, ``arvalid`` in; ``arready`` out
   * - ``s_axi_r*``
     - 
     - 
     - axi_clk
     - ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` out; ``rready`` in
   * - ``link<i>_tx``
     - out
     - 128
     - clk
     - slice i transmit wires, i = 0..7
   * - ``link<i>_rx``
     - in
     - 128
     - clk
     - slice i receive wires
   * - ``link<i>_group``
     - out
     - 3
     - clk
     - link group under test
   * - ``wf_<d>_in_data``
     - in
     - 64
     - clk
     - wavefront flit from neighbour d (``n``, ``s``, ``e``, ``w``)
   * - ``wf_<d>_in_first``, ``_last``, ``_valid``
     - in
     - 1 each
     - clk
     - flit framing and valid
   * - ``wf_<d>_in_ready``
     - out
     - 1
     - clk
     - the hub accepts the flit
   * - ``wf_<d>_out_data``
     - out
     - 64
     - clk
     - wavefront flit to neighbour d
   * - ``wf_<d>_out_first``, ``_last``, ``_valid``
     - out
     - 1 each
     - clk
     - flit framing and valid
   * - ``wf_<d>_out_ready``
     - in
     - 1
     - clk
     - the neighbour accepts the flit
   * - ``mesh_n_in``, ``mesh_s_in``
     - in
     - 160 each
     - clk
     - fabric mesh link into the corridor
   * - ``mesh_s_out``, ``mesh_n_out``
     - out
     - 160 each
     - clk
     - ``mesh_n_in`` and ``mesh_s_in`` one cycle later
   * - ``tile_cmd``, ``tile_cmd_valid``
     - out
     - 48, 1
     - clk
     - March command to the tile SRAMs
   * - ``tile_cmd_ready``
     - in
     - 1
     - clk
     - the tile takes the command
   * - ``tile_rsp_data``, ``tile_rsp_tag``, ``tile_rsp_valid``
     - in
     - 64, 3, 1
     - clk
     - read response
   * - ``tile_rsp_ready``
     - out
     - 1
     - clk
     - the hub takes the response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - clk
     - mode pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk
     - top-level scan chains (0 in the RTL until stitched)

Every valid/ready pair transfers in a cycle in which both are 1. A valid
output, once 1, holds its data until the transfer, except when ``rst_n``
clears it.

The corridor registers copy ``mesh_n_in`` to ``mesh_s_out`` and ``mesh_s_in``
to ``mesh_n_out`` with one cycle of latency. They have no reset and no
enable, and pass data while the hub is in reset.

Slice ports
-----------

.. list-table:: ``lbist_slice`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the slice's H-tree tap
   * - ``rst_n``
     - in
     - 1
     - registered core reset from the top
   * - ``link_tx``
     - out
     - 128
     - transmit wires, driven from a register
   * - ``link_rx``
     - in
     - 128
     - receive wires, registered on entry
   * - ``link_group``
     - out
     - 3
     - link group under test, from a register
   * - ``ring_in``, ``ring_out``
     - in, out
     - 40 each
     - result ring, registered in the slice
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - mode pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains (0 in the RTL until stitched)

The slice reads ``scan_en`` but not ``test_mode``. Its clock gates take their
test enable from ``scan_en``, which is 1 whenever ``test_mode`` is 1 in both
modes.

The slice is instantiated eight times with no parameter override. Its index
on the ring is not a port: a request counts its hops down and a response or
record counts its hops up (see below).

Result ring
-----------

The ring runs from the top's ring head through slices S0, S1, ... S7 and
back to the top's ring tail. Every slice registers the word, so a hop takes
one cycle, and the ring never stalls.

.. list-table:: Ring word
   :header-rows: 1

   * - bits
     - write request
     - read request
     - read response
     - summary record
   * - ``[39]``
     - 1 (valid)
     - 1
     - 1
     - 1
   * - ``[38:37]``
     - 0
     - 1
     - 2
     - 3
   * - ``[36:34]``
     - hops left to the target
     - hops left to the target
     - hops since insertion
     - hops since insertion
   * - ``[33:24]``
     - register word address
     - register word address
     - ``[33]`` error, ``[32]`` 0
     - ``[33:31]`` group, ``[30:20]`` 0
   * - ``[23:0]``
     - write data
     - 0
     - ``[31:0]`` read data
     - ``[19:0]`` record

A word with bit 39 at 0 is an empty slot, and all its other bits are 0. The
head sends a request for slice k with hops left = k. A slice that sees a
request with hops left = 0 takes it off the ring (its output slot is then
empty) and otherwise passes it on with hops left decremented. A slice inserts
a response or record into an empty slot with hops = 0, and every later slice
increments the hops of a response or record that it passes. A slice may
insert its waiting response or record into the slot that it empties by taking
a request off. At the tail, the source slice is 7 minus the hops.

A slice answers a read request with one response. It holds at most one
response and one record waiting for an empty slot, and sends the response
first. The head has at most one read outstanding, so slots are never short
for long.

Slice registers
---------------

Word addresses are 10 bits. Writes carry 24 bits of data. A write to a
read-only or unmapped address is ignored. A read of an unmapped address
returns 0 without error.

.. list-table:: Slice register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - W
     - 
     - ``[0]`` start, ``[1]`` release (both take effect once per write; read as 0)
   * - 0x001
     - ``MODE``
     - RW
     - 0
     - ``[0]`` pause mode
   * - 0x002
     - ``PRBS_LENGTH``
     - RW
     - 1024
     - ``[14:0]`` PRBS class length in words; 0 is taken as 1 (reads back as
       written)
   * - 0x003
     - ``ALIGN_WINDOW``
     - RW
     - 64
     - ``[7:0]`` align window in words; values below 16 are taken as 16
       (reads back as written)
   * - 0x004
     - ``TRAIN_TIMEOUT``
     - RW
     - 16384
     - ``[19:0]`` training timeout in cycles
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - ``[0]`` busy, ``[1]`` paused, ``[2]`` done, ``[5:3]`` group,
       ``[8:6]`` class, ``[9]`` receive side locked, ``[10]`` far end
       locked seen, ``[11]`` far start seen; busy is set at the clock edge
       that takes the start, so a later read sees it
   * - 0x009
     - ``DROPPED``
     - R
     - 0
     - ``[15:0]`` merged events in this group, saturating
   * - 0x00A
     - ``LOG_COUNT``
     - R
     - 0
     - ``[6:0]`` log entries written in this group (at most 64)
   * - 0x00B
     - ``CLASS_FAIL``
     - R
     - 0
     - ``[7:0]`` sticky fail bit of each class
   * - 0x010 to 0x013
     - ``WIRE_FAIL``
     - R
     - 0
     - sticky fail bit of each wire, wires 32k to 32k+31 at 0x010+k
   * - 0x014 to 0x017
     - ``WIRE_ALIGNED``
     - R
     - 0
     - 1 for each wire that locked to a delay, same layout
   * - 0x020 to 0x02F
     - ``WIRE_DELAY``
     - R
     - 0
     - locked delay of each wire, 4 bits a wire, wires 8k to 8k+7 at 0x020+k
   * - 0x100 to 0x13F
     - ``LOG``
     - R
     - 
     - first-fail log entry n at 0x100+n, ``[27:0]``
   * - 0x200 to 0x3FF
     - ``HIST``
     - R
     - 
     - counts of wire w and classes 2c and 2c+1 at 0x200 + 4w + c:
       ``[15:0]`` class 2c, ``[31:16]`` class 2c+1

A read of ``LOG`` or ``HIST`` while the slice is testing (busy and not
paused) is refused: the response has the error bit set and data 0, and the
AXI read gets SLVERR. The other registers can be read at any time. The sticky
bits, counts and log describe the group most recently tested, and are cleared
by the next group's clear.

Configuration, ``MODE`` included, written while a group is under test takes
effect at the start of the next group. A start written while busy is ignored.
A release written while not paused is ignored.

Link test sequence
------------------

After a start, the slice tests link groups 0 to 7 in order, driving the group
number on ``link_group``. For each group it runs:

1. Clear: 128 cycles. ``link_tx`` is 0. Both histogram banks are written with
   zeros at all 128 addresses, and the sticky bits, counts and log count are
   cleared.
2. Training, until both ends have locked (see below) or the training timeout.
3. The start frame, then the eight pattern classes in order, each followed by
   a gap of 96 words in which ``link_tx`` is 0.
4. Drain: the slice waits until its receive side has checked the far end's
   last class, or has given up, and every event has been counted.
5. The group's record is put on the ring.

In run mode the slice goes straight on to the next group. In pause mode it
stops after each record (``STATUS.paused``), group 7's included, until a
release, so that the group's histogram and log can be read. After group 7 the
slice is done and idle, and ``link_group`` and ``STATUS.group`` stay 7.
``STATUS.class`` is the transmitter's class. The drain ends when the
transmitter has sent class 7's gap, the receive side has finished or given
up, and every event has been counted.

Log entries at or above ``LOG_COUNT`` read as 0. The histogram is undefined
until the first clear after power-up.

Training frames
~~~~~~~~~~~~~~~

During training, ``link_tx`` repeats frames of 64 words. Word k of a frame is
the same on every wire for k < 16:

.. list-table:: Training frame
   :header-rows: 1

   * - words
     - content
   * - 0 to 11
     - all ones
   * - 12
     - all zeros
   * - 13 to 15
     - frame code, one bit a word: train 000, locked 110, start 101
       (word 13 first)
   * - 16 to 63
     - training data: word 16+j, wire i carries bit 128j + i of the training
       sequence, except that every wire carries 0 in words 16, 24, ... 56 and
       1 in words 20, 28, ... 60

The training sequence is the PRBS31 sequence (x^31 + x^28 + 1) with bits 0 to
30 equal to bits 0 to 30 of 31'h1234_5678, so bit n = bit (n-31) XOR bit
(n-28) for n >= 31. It restarts in every frame. The forced bits keep every
run in the data shorter than 8 words, on a true or an inverted wire, so only
words 0 to 12 of a frame give a run of 12 ones followed by a zero.

The transmitter sends train frames until its own receive side has locked,
then locked frames. Once it has locked and has seen the far end's locked
code, it finishes the frame in progress, sends one start frame, and follows
it at once with the first class word. If the training timeout expires before
that, it sends the start frame and the classes anyway, so that the far end
can still test its own receive side.

Alignment and lock
~~~~~~~~~~~~~~~~~~

The receive side registers ``link_rx`` and keeps a run counter on every wire,
which counts from the first cycle of the clear. A wire marks when it receives
a 0 after 12 to 19 ones. A true wire sees 12 to 19 ones before word 12 of
every frame (words 0 to 11, after at most words 57 to 63), while an inverted
wire sees at most 8 in steady training and more than 19 while the far end is
idle, so a stuck or inverted wire never marks.

A mark anchors the receive timeline only if no wire marked in the
``SKEW_WINDOW`` - 1 cycles before it, so that a search that starts while one
frame's marks are still arriving does not anchor on a late wire. The anchor
cycle is taken as word 12 of a frame at delay 0, and the timeline then counts
words modulo 64. The search for an anchor starts one cycle before the slice's
own first training word shows on ``link_tx``.

For ``ALIGN_WINDOW`` words from the anchor, every wire w keeps one alive bit
for each delay d from 0 to ``SKEW_WINDOW`` - 1. The bit is cleared at the
first word in which the received bit differs from bit w of the expected
frame word d words earlier on the timeline. Words 13 to 15 (the frame code)
are not compared. At the end of the window the wire locks to the lowest delay
whose bit survived. A wire with no survivor is not aligned. The receive side
has locked when the window ends with at least one aligned wire. If no wire
aligns, the receive side starts again from a new anchor. Marks are ignored in
the window and in the one decision cycle after it. ``WIRE_DELAY`` counts from
the anchor, which is the earliest wire, and reads 0 for a wire that did not
align.

After lock, in every frame that starts (timeline word 13 at delay 0) while
locked, each aligned wire reads the frame code at its own delay, and the
votes are counted from timeline word 27. The far end has locked when, in one
frame, more than half of the aligned wires show the locked or the start
code. The far start is seen when
more than half of the aligned wires show the start code. The first class word
of the far end is then expected at timeline word 0 of the next frame, at each
wire's own delay.

A group in which the far start is not seen before the training timeout
(counted in cycles from the start of training) checks nothing: every wire is
reported as not aligned, and ``WIRE_ALIGNED`` and ``WIRE_DELAY`` read 0. The
far-locked and far-start flags stay set until the next group. The
transmitter chooses each frame's code when it sends word 0, and after a
timeout it finishes the frame in progress before the start frame.

With ``SKEW_WINDOW`` = W, the link may skew each wire by 0 to W-1 cycles
relative to the earliest wire, and the two ends may start a group any number
of cycles apart that the training timeout allows.

Pattern classes
~~~~~~~~~~~~~~~

The six maximum-aggressor classes follow the Maximum Aggressor Fault Model in
"Offline Test and Diagnosis of Network-on-Chips", section 2.1, with all
other wires as aggressors. Class c applies two vectors for each victim v = 0
to 127, in words 2v and 2v+1.

.. list-table:: Pattern classes
   :header-rows: 1

   * - class
     - name
     - words
     - word 2v: victim, others
     - word 2v+1: victim, others
   * - 0
     - positive glitch
     - 256
     - 0, 0
     - 0, 1
   * - 1
     - negative glitch
     - 256
     - 1, 1
     - 1, 0
   * - 2
     - rising delay
     - 256
     - 0, 1
     - 1, 0
   * - 3
     - falling delay
     - 256
     - 1, 0
     - 0, 1
   * - 4
     - rising speed-up
     - 256
     - 0, 0
     - 1, 1
   * - 5
     - falling speed-up
     - 256
     - 1, 1
     - 0, 0
   * - 6
     - walking one
     - 128
     - word k: wire k is 1, others 0
     -
   * - 7
     - PRBS31
     - ``PRBS_LENGTH``
     - word k, wire i: bit 128k + i of the PRBS31 sequence whose bits 0 to
       30 are all 1
     -

Every class is followed by a gap of 96 words of zeros, which are not
compared. The cycle of a word within its class counts from 0.

Checking and events
~~~~~~~~~~~~~~~~~~~

After the far start, each aligned wire w with delay d compares its received
bit with bit w of the expected word d words earlier on the timeline. Where
that expected word lies in a class, a difference is a mismatch of that wire
in that class, at that word's cycle within the class. Not-aligned wires are
never compared.

Each mismatch sets the wire's and the class's sticky fail bits, and sets the
wire's bit in a 128-bit pending register. Every cycle the error picker
retires one pending even wire to histogram bank 0 and one pending odd wire to
bank 1. In each half, with pending bits p[0..63] (wire 2i or 2i+1 for bit i)
and pointer r (reset 0), it retires the lowest i at or above r with p[i] set,
else the lowest set i, and sets r to that i + 1 modulo 64. The pending bits
of the next cycle are the pending bits less the retired ones, with this
cycle's mismatches added. A mismatch on a wire whose bit stays pending (not
retired in that cycle) is merged: it is counted in ``DROPPED`` but not in the
histogram. So two events retire in every cycle in which both halves have a
pending wire, and every pending wire retires within 64 cycles.

The pointers reset at each group's clear. A retired event takes the class of
the latest mismatch, which is the class of every pending wire, because a gap
of 96 words is longer than the 64 cycles in which every pending wire retires
plus the skew window.

Every retired event adds 1 to the 16-bit count of its wire and class, which
saturates at 65,535. Two events for one histogram word are both counted, in
order, whatever their spacing. Since a class has at most 32,767 words and the
counts are cleared in every group, a count cannot reach saturation with a
legal ``PRBS_LENGTH``, and record bit 19 then stays 0.

First-fail log
~~~~~~~~~~~~~~

In every cycle that has at least one mismatch, while fewer than 64 entries
have been written in the group, the slice writes one log entry:

.. list-table:: Log entry
   :header-rows: 1

   * - bits
     - field
   * - ``[27:13]``
     - cycle within the class of the expected word of the lowest failing wire
   * - ``[12:10]``
     - group
   * - ``[9:7]``
     - class
   * - ``[6:0]``
     - lowest failing wire

Summary record
~~~~~~~~~~~~~~

.. list-table:: Record (20 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - number of wires with their sticky fail bit set (0 to 128)
   * - ``[15:8]``
     - sticky fail bit of each class
   * - ``[16]``
     - at least one wire did not align
   * - ``[17]``
     - at least one event was merged (``DROPPED`` is not 0)
   * - ``[18]``
     - the log is full (64 entries)
   * - ``[19]``
     - at least one count saturated

Top registers
-------------

Byte addresses are 16 bits, and every register is one aligned 32-bit word, so
bits 1:0 of ``awaddr`` and ``araddr`` are ignored. ``wstrb`` is ignored too,
and every write writes the whole word. The slave answers with OKAY or SLVERR
only, so bit 0 of ``bresp`` and ``rresp`` is always 0. Unmapped addresses read
0 with OKAY, and writes to them are ignored. Bits outside the listed fields,
and the write-only registers, read 0.

.. list-table:: Top register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``HUB_ID``
     - RW
     - 0
     - ``[7:0]`` this hub's number in wavefront headers
   * - 0x0004
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - ``[0]`` March done, ``[1]`` wave done, ``[2]`` record received,
       ``[3]`` input marked silent (added in release 1.1)
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits (``[3]`` added in release 1.1)
   * - 0x0010
     - ``MARCH_CTRL``
     - W
     - 
     - ``[0]`` start
   * - 0x0014
     - ``MARCH_SELECT``
     - RW
     - 0
     - ``[9:0]`` tile memory select
   * - 0x0018
     - ``MARCH_LAST``
     - RW
     - 0
     - ``[31:0]`` last word address (the test covers 0 to ``MARCH_LAST``)
   * - 0x001C
     - ``MARCH_TIMEOUT``
     - RW
     - 1023
     - ``[9:0]`` read response timeout in cycles
   * - 0x0020
     - ``MARCH_STATUS``
     - R
     - 0
     - ``[0]`` busy, ``[1]`` done, ``[2]`` a read failed, ``[3]`` error: no
       free tag, ``[6:4]`` element of the first failure
   * - 0x0024
     - ``MARCH_FAIL_ADDR``
     - R
     - 0
     - address of the first failing read
   * - 0x0028
     - ``MARCH_FAIL_COUNT``
     - R
     - 0
     - ``[15:0]`` failing reads, saturating (timeouts included)
   * - 0x002C
     - ``MARCH_DROPPED``
     - R
     - 0
     - ``[15:0]`` responses dropped, saturating
   * - 0x0040
     - ``WF_CTRL``
     - RW
     - 0
     - ``[3:0]`` flood outputs, ``[7:4]`` expected inputs, ``[9:8]`` parent
       port, ``[16]`` root (port order n, s, e, w = 0, 1, 2, 3)
   * - 0x0044
     - ``WF_TIMEOUT``
     - RW
     - 4096
     - ``[15:0]`` input timeout in cycles
   * - 0x0048
     - ``WF_OPEN``
     - W
     - 
     - ``[7:0]`` wave number; at the root, opens that wave
   * - 0x004C
     - ``WF_STATUS``
     - R
     - 0
     - ``[7:0]`` current wave, ``[8]`` a wave has opened since reset,
       ``[9]`` done (set in the cycle after the end packet has left the hub),
       ``[13:10]`` silent inputs, ``[17:14]`` ended inputs
   * - 0x0050
     - ``WF_DROPPED``
     - R
     - 0
     - ``[15:0]`` flits dropped, saturating
   * - 0x0100 to 0x01FC
     - ``SUMMARY``
     - R
     - 0
     - record of slice s, group g at 0x0100 + 4(8s + g): ``[19:0]`` record,
       ``[31]`` written since reset
   * - 0x8000 to 0xFFFC
     - slice window
     - 
     - 
     - slice s register a at 0x8000 + 0x1000 s + 4a (a < 1024)

An access to the slice window becomes a ring request. A write is answered
with OKAY once the head has sent it. A read is answered when its response
comes back over the ring, in a few tens of cycles, with SLVERR if the slice
refused it. The hub handles one AXI transfer at a time, and a write and a
read offered together are taken write first.

From release 2.0 on the core registers each request before it decodes it,
which adds one ``clk`` cycle to every access. A write to a top register takes
effect at the second ``clk`` edge after the AXI edge that completes its
handshake, and a read returns the value that the register holds after that
second edge.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits 3 to 0, from a
register, one cycle after the status. An event and a write-1-to-clear of the
same bit in one cycle leave the bit set. The status bits are set by these
events:

- bit 0 when the March sequence ends (``MARCH_STATUS``);
- bit 1 when the wave is done (``WF_STATUS[9]``);
- bit 2 when a record arrives at the ring tail (``SUMMARY``);
- bit 3, added in release 1.1, when the wavefront marks an expected input
  silent. This is the event that sets a bit of ``WF_STATUS[13:10]``, and
  ``IRQ_STATUS[3]`` is set at the same clock edge as that bit. Inputs marked
  in the same cycle or one after another all leave it set until software
  clears it. Software that runs the wavefront can wait for ``irq`` instead of
  polling ``WF_STATUS``.

Bits 31:4 of both registers read 0, and writes to them are ignored.

When both channels are idle the slave raises ``awready`` and ``wready`` ahead
of a transfer, and it raises ``arready`` only after an AXI cycle with no write
offered. A write is offered in a cycle in which ``awvalid`` or ``wvalid`` is 1.
In idle the slave takes either half at once and holds reads off until the
write completes. A transfer whose handshake falls in the first cycle in which
the core reset is seen also gets SLVERR. If the core reset comes after only
the address or only the data of a write was taken, the other half is taken
after the reset ends and the write gets SLVERR and has no effect. A ring read
has no timeout. After an AXI reset alone, the core waits for the response of
an abandoned ring read and discards it before it serves the next request.
``SUMMARY`` records that were never written read as 0.

Tile test bus and March C-
--------------------------

.. list-table:: ``tile_cmd``
   :header-rows: 1

   * - bits
     - field
   * - ``[47:46]``
     - operation: 1 write, 2 read
   * - ``[45:43]``
     - tag (reads; 0 for writes)
   * - ``[42]``
     - data: the word is all zeros (0) or all ones (1); for a read, the
       expected value
   * - ``[41:32]``
     - memory select (``MARCH_SELECT``)
   * - ``[31:0]``
     - word address

The tile executes commands in order. Writes have no response. A read answers
with the 64-bit word and the read's tag on ``tile_rsp_*``.

A start runs March C- over addresses 0 to ``MARCH_LAST``: {up w0}, {up r0,
w1}, {up r1, w0}, {down r0, w1}, {down r1, w0}, {up r0}, elements 0 to 5. At
most 8 reads are outstanding, one for each tag, and a read's tag is the lowest
free one.

A response is matched by its tag:

- tag outstanding and not timed out: the read is scored. A word that is not
  all zeros (or all ones, as expected) is a failing read.
- tag outstanding but timed out: the response is dropped and counted in
  ``MARCH_DROPPED``, and the tag becomes free.
- tag not outstanding: dropped and counted.

A read with no response within ``MARCH_TIMEOUT`` cycles of its command's
transfer is a failing read, and its tag stays in use until its response
arrives, so that a late response is never scored against a newer read. If
every tag is held by a timed-out read, the test ends with ``MARCH_STATUS``
error and done set.

After ``rst_n`` ends, the sequencer takes and drops responses for 1,024
cycles before it accepts a start, so that a read in flight across the reset
cannot be scored. A tile must answer within 1,023 cycles. A start written
during that time, or while busy, is ignored.

A response is scored if its transfer comes at most ``MARCH_TIMEOUT`` cycles
after its command's transfer. Two timeouts in one cycle are taken one a cycle,
lowest tag first. A start clears ``MARCH_STATUS``, ``MARCH_FAIL_ADDR`` and
``MARCH_FAIL_COUNT`` but not ``MARCH_DROPPED``, and tags held by timed-out
reads stay held across the end of a test and a new start. A start with all
eight held issues at most the write of address 0 and ends at once with the
error and done bits set. Element 0 and element 5 run
upward. ``MARCH_SELECT``, ``MARCH_LAST`` and ``MARCH_TIMEOUT`` are read while
the test runs, so software must not change them while busy.

Wavefront merge
---------------

The hubs of a wafer pass their summaries to a root over a spanning tree that
software sets in ``WF_CTRL``: the expected inputs are the children and the
parent port is the one output towards the root. The root's parent port leads
to the wafer's collector.

A packet is one or more flits: the first has ``first`` set, the last has
``last`` set, and a one-flit packet has both. The first flit is the header.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - kind: 1 start, 2 summary, 3 hold, 4 silent, 5 end
   * - ``[59:52]``
     - wave number
   * - ``[51:44]``
     - ``HUB_ID`` of the sender
   * - ``[43:0]``
     - summary: ``[43:40]`` March status bits 3 to 0, ``[39:24]`` March
       fail count, ``[23:0]`` March first failing address bits 23 to 0;
       silent: ``[1:0]`` the silent input's port; otherwise 0

A summary packet is the header and 22 body flits. Body flit j holds records
3j, 3j+1 and 3j+2 at bits ``[19:0]``, ``[39:20]`` and ``[59:40]`` (flit 21
holds record 63 alone), with record index 8s + g. Bits ``[62:60]`` are 0, and
bit 63 of the last flit is the truncation flag. The three records of a flit
are read from the summary in one cycle, so no record is split.

Operation:

- The root opens a wave when ``WF_OPEN`` is written, and sends a start packet
  with that wave number on every flood output.
- Any other hub opens on the first start packet whose wave number differs
  from its current one, from any input, one that ended or went silent in the
  last wave included. It also opens on the first packet of another kind
  (summary, hold, silent or end) from an expected input whose wave number is
  1 to 127 ahead of its current one, modulo 256. A hub that has opened no
  wave since ``rst_n`` opens on the first start packet from any input, or on
  the first packet of another kind from an expected input, whatever its wave
  number. Either way it sends the
  start once on each of its flood outputs. A child can get a wave's start
  from another neighbour before its parent has opened that wave, because
  flood outputs need not follow the spanning tree. Further start packets of
  the open wave are dropped without counting.
- An open hub sends its own summary packet on its parent port, and forwards
  whole packets from its expected inputs, chosen round-robin at packet
  boundaries, to its parent port. Two packets arriving together on two inputs
  are both forwarded whole, and their order is free.
- Hold packets from an expected input are dropped without counting. An end
  packet from an expected input ends that input and is not forwarded. Silent
  packets and summaries are forwarded.
- Each expected input has a timer that starts when the wave opens, restarts on
  every flit, and is held while a flit waits in the input register. When it
  reaches ``WF_TIMEOUT``, the input is marked silent: a packet it had started
  is closed with pad flits (zero data) with the truncation flag in the last
  one, then a silent packet for that input is sent, and the input is ignored
  until the next wave.
- When the parent output has been idle for ``WF_TIMEOUT``/4 cycles between
  packets, an open hub sends a hold packet.
- Once its own packet is sent and every expected input has ended or gone
  silent, the hub sends an end packet. The wave is done (``WF_STATUS[9]``
  and ``IRQ_STATUS[1]``) in the cycle after the end packet has left the hub,
  that is, after its transfer on the parent port.
- Once the end packet is queued in the merge register, no input is marked
  silent and the parent port carries nothing more of that wave (no silent
  packet, hold or forwarded packet). A summary or silent packet of the
  finished wave from an expected input is then dropped and counted in
  ``WF_DROPPED``. An input that software makes expected after the wave is
  done is timed from the next opening.
- A header of another wave that does not open one (an older wave, a newer
  wave from an input that is not expected, or any other wave at the root),
  other than a start, is dropped with the rest of its packet and counted in
  ``WF_DROPPED``. So is a packet from an input that is not expected (other
  than a start).
- Outside a packet an input drops flits until one has ``first`` set, and
  counts them. Inside a packet, a flit with ``first`` set closes the old
  packet as truncated (pad flits as above) and starts a new one.

Details of the merge:

- After reset the current wave number is 0 and no wave has opened
  (``WF_STATUS[8]`` reads 0). The first opening takes the packet's wave
  number, or at the root the number written, whatever it is, so a hub reset
  alone joins a wafer whose waves run on. After a reset of the root alone,
  software opens a number other than the last wave's, because the other hubs
  open only on a start of another number. ``WF_OPEN`` is ignored at a hub
  that is not the root. At the root, every
  write opens the wave again, even with the same number, and the root drops
  every start packet without counting it. A start already shown on a flood
  output is held until it transfers, and one still waiting is replaced by the
  start of the newest opening.
- A flooded start carries this hub's own ``HUB_ID``. Ports other than the
  parent port carry only start packets.
- At a packet boundary the parent port sends, in this order of priority: a
  start (when the parent port is also a flood output), silent packets (lowest
  port first, once that input's cut packet is closed), the hub's own summary
  (always first after the opening), forwarded packets round-robin, the end
  packet, and a hold.
- A forwarded summary is closed after 23 flits and a silent packet after 1,
  with ``last`` set. Flits beyond that are dropped and counted. A shorter
  packet is forwarded as it comes, without padding. A new wave does not abort
  a packet in flight. A packet whose first flit the merge has taken is
  finished first, and a header judged under the old wave that still waits in
  its decision register is forwarded after the new own summary.
- A header is judged against the current wave. A header of a newer wave from
  an expected input stays in its input register for the cycle in which it
  opens the wave (or in which a start on another input opens it), and is
  judged as part of the new wave in the next cycle. It then waits behind the
  own summary, which goes first after the opening, so the extra cycle does
  not delay it at the parent port.
- Flits of an unknown kind, the trailing flits of a start, hold or end packet
  of more than one flit, and flits from a silent or ended input are dropped
  and counted.
- An input is marked silent after ``WF_TIMEOUT`` + 1 cycles in which its input
  register is empty, counted from the opening or from the cycle in which its
  last flit left that register or, if a flit of an unfinished packet from
  that input still waits in its decision register then, in the cycle in which
  the merge takes that flit. A hold is sent ``WF_TIMEOUT``/4 + 1 cycles
  after the previous flit entered the merge, and never after the end packet.

Software must program each hub's ``WF_TIMEOUT`` at least 32 cycles longer
than those of all its children, so that a child's padding and silent packet
reach the parent before the parent's own timer on that child can expire.

Without contention a flit moves from the input register to the output
register in at most 4 cycles: input register, decision register, merge
register, output register. The decision between an arrival and a timeout
takes one cycle.

The parent port sends one flit a cycle while its ``out_ready`` stays 1, so a
packet whose flits arrive one a cycle leaves the hub one a cycle.

Every wavefront output shows its flit from a register. Each port has two flit
registers of its own, and the parent port loads the merged stream into its two
in turn, while the other ports use only the first. ``wf_<d>_out_data``,
``_first`` and ``_last`` therefore come through a 2:1 multiplexer after the
port's two registers, whose select is itself a register of the port, and
``wf_<d>_out_valid`` comes straight from a flip-flop. No port's output reads a
register of another port (from release 2.0 on). ``wf_<d>_out_ready`` is read
only by the valid and select flip-flops, never by the load enable of a flit
register, so a ready that arrives late in the cycle does not reach the 66 data
bits.

.. list-table:: Wavefront output stage
   :header-rows: 1

   * - register
     - loaded from
     - load enable
     - reads ``out_ready``
   * - flit register of each port
     - the merge register (parent port) or the start flit (other ports)
     - register empty
     - no
   * - second flit register of each port
     - the merge register
     - register empty
     - no
   * - select of each port
     - toggles at a transfer on the parent port
     - 
     - yes
   * - valid flags, ``out_valid``
     - 
     - 
     - yes

When the shown flit transfers, the select moves to the other register at the
same edge, so the port can send a flit in every cycle. When the stage is
empty a flit takes one cycle from the merge register to the output, the last
of the 4 cycles of the hop. While ``out_ready`` is low the stage holds two
flits and the merge register a third, and the merge then waits.

Each input takes ``wf_<d>_in_data``, ``_first`` and ``_last`` straight into
one of two entry registers, each loaded whenever it is empty, with only its
load enable ahead of it. A registered select gives the older entry to the decision, and
``wf_<d>_in_valid`` is read only by the valid and select flip-flops.
``wf_<d>_in_ready`` comes from a flip-flop and is 1 in a cycle in which at
least one entry is free.

The stage belongs to the parent port that ``WF_CTRL`` names, so software
changes the parent port only while no wave is open or once ``WF_STATUS[9]``
reads 1, and then the output stage is empty. A port that stops being the
parent still sends every flit its output stage holds, in order, before it
carries anything else, and then carries only start packets.

Summary
-------

The ring tail writes each record into ``SUMMARY`` at index 8s + g when it
arrives, and sets ``IRQ_STATUS[2]``. A record arriving while the wavefront
sends the summary is taken at once, so each flit carries either the old or
the new value of each of its three records.
