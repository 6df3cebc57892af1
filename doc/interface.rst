.. ------------------------------------------------------------------
.. interface.rst
.. Ports, words and registers of the motion estimator
.. ------------------------------------------------------------------

==========================================
Barbizon-ME Interface Specification
==========================================

Barbizon-ME meets the vector-field processor through three streams on its north edge and the host
through a register port on its west edge. Each of the four ``me_engine`` partitions connects only
to the top. The arithmetic, the bank map and the schedules behind these ports are given in the
Barbizon-ME Motion Estimator Specification.

--------------------
1 Top-level ports
--------------------

The ports of ``me_top`` are listed below. Stream and scan ports are timed on ``clk`` and the
register port on ``ctl_clk``.

==============  ===  =====  =======  =================================================
Port            Dir  Width  Clock    Description
==============  ===  =====  =======  =================================================
``clk``         in   1               core clock, 118 MHz
``rst_n``       in   1               core reset, active low, asynchronous assertion
``scan_en``     in   1      clk      scan enable, low in ``func``
``test_mode``   in   1      clk      0 in ``func``, 1 in ``shift``
``scan_in``     in   9      clk      chains 0 to 7 on ``clk``, chain 8 on ``ctl_clk``
``scan_out``    out  9      clk      chain outputs, tied to 0 in the RTL
``cand_valid``  in   1      clk      candidate stream valid
``cand_ready``  out  1      clk      candidate stream ready
``cand_data``   in   32     clk      candidate word
``px_valid``    in   1      clk      pixel stream valid
``px_ready``    out  1      clk      pixel stream ready
``px_data``     in   128    clk      pixel beat
``res_valid``   out  1      clk      result stream valid
``res_ready``   in   1      clk      result stream ready
``res_data``    out  64     clk      result word
``ctl_clk``     in   1               control clock, 25 MHz, asynchronous to ``clk``
``ctl_rst_n``   in   1               control reset, active low, asynchronous assertion
``reg_req``     in   1      ctl_clk  register access request
``reg_we``      in   1      ctl_clk  1 for a write
``reg_addr``    in   16     ctl_clk  byte address
``reg_wdata``   in   32     ctl_clk  write data
``reg_ack``     out  1      ctl_clk  access done, driven from a flop
``reg_rdata``   out  32     ctl_clk  read data, valid with ``reg_ack``
==============  ===  =====  =======  =================================================

The ports are placed by edge as follows. The north order is the vector-field processor's and is
fixed.

=======  ================================================================================  =========
Edge     Ports, west to east or north to south                                             Clock
=======  ================================================================================  =========
north    ``cand_valid``, ``cand_ready``, ``cand_data[31:0]``, ``px_valid``, ``px_ready``,  clk
         ``px_data[127:0]``, ``res_valid``, ``res_ready``, ``res_data[63:0]``, bits
         ascending
west     ``ctl_clk``, ``ctl_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[15:0]``,          ctl_clk
         ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
south    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,                 clk
         ``scan_out[8:0]``, in the channel between the second and third engines
=======  ================================================================================  =========

----------
2 Streams
----------

2.1 Handshake
=============

All three streams are valid/ready. A transfer happens at a rising edge of ``clk`` with valid and
ready both high. Valid never depends on ready. A beat or word counts only when it is transferred,
so the design places no rule on an input valid between transfers. ``cand_ready``, ``px_ready``,
``res_valid`` and ``res_data`` are driven from flops, so none of them depends on an input in the
same cycle.

While the core is in reset, ``px_ready``, ``cand_ready`` and ``res_valid`` are low. They are
cleared as soon as ``rst_n`` falls, because the core's reset synchronizer asserts at once. The
core leaves reset at the second ``clk`` edge after ``rst_n`` rises, and ``px_ready`` and
``cand_ready`` rise at the third.

2.2 Candidate stream
====================

A block is a run of candidate words ended by the word with last = 1, and it holds 1 to 65,535
candidates. The host must end every block by its 65,535th candidate. The n-th block of the
candidate stream since the core reset belongs to the n-th block of the pixel stream.

The dispatcher holds one candidate in its input register. ``cand_ready`` is high when that
register will be empty in the next cycle, or when its candidate will surely leave for an engine
then. The first candidate of a block is therefore taken as soon as the register is free, before
the block's window and reference block are written, and waits there. The next one waits with
``cand_ready`` low until the dispatcher has sent the block's header to the engines and an engine
has a free queue entry. A candidate in the input register waits one cycle more while a CONTROL
clear goes to the engines (section 4.4), with ``cand_ready`` low in that cycle. CANDIDATES_IN
counts the candidates transferred on the pins.

2.3 Pixel stream
================

For each block, in block order, the pixel stream carries 16 reference beats (rows 0 to 15 of the
16x16 reference block) and then that block's new strips, each of 80 beats (strip rows 0 to 79, top
to bottom). The first block of a block row brings 12 strips and every other block brings 1. Block
0 after the core reset starts a row. Strip number k since the core reset (counting from 0) goes to
slot ``k mod 24``, and a block's window is the 12 most recent strips once its own have arrived.

``BLOCKS_PER_ROW`` sets the row length. The loader samples it in the cycle in which the first
beat of a block is transferred on the pins, and a row takes the value sampled with the first beat
of its first block. A write of ``BLOCKS_PER_ROW`` therefore applies to a row only if it has reached
the core before that beat is transferred, and a row that has started keeps its length.

The loader holds one beat in its input register, and ``px_ready`` is high when that register
will be empty in the next cycle or its beat can surely move on then. A reference beat moves on
only while the reference staging store is free and fewer than eight blocks are in flight, since a
block shares its reference queue slot with the block eight before it. The store is busy from a
block's last reference beat until the block is in every engine's reference queue and its
statistics are known (section 4.3). A strip beat moves on only while its pair's write queue of two
beats has room and its strip slot is no longer read by an unfinished block. The pixel stream can
therefore run ahead of the results by up to eight blocks, after which ``px_ready`` falls.

2.4 Result stream
=================

One result word leaves for every block, in block order, from a single result register at the
pins. The design raises ``res_valid`` with ``res_data`` and holds both stable until the transfer.
After a transfer ``res_valid`` stays low for at least two cycles, because the merge takes the next
block from the engines only once the result register is free, so results leave at most once every
three cycles. A low ``res_ready`` holds the results in order and loses none. The candidate and
pixel streams are then back-pressured, and nothing is dropped. BLOCKS_DONE counts the results
transferred on the pins.

2.5 Pixel input rate
====================

The engines score one candidate each every 40 cycles, the specification's throughput limit, only
while the loader stays ahead of them. A block row averages 87.3 pixel beats per block, but the
first block of a row needs 976 beats (16 reference beats and 12 strips) before it can start, and
the loader's lead is bounded by the eight reference slots. The sustained figure of 40 cycles per
candidate therefore needs ``px_valid`` high in at least 77% of ``clk`` cycles, which is 90.9
million beats per second at 118 MHz. Below that rate the engines can wait at the first block of a
row, for one frame of 40 cycles at 70% to 76% and longer at lower rates. No result is lost or
reordered at any of these rates.

The rates below were measured with the workload run of the testbench (``+test=workload +px_rate=P
+seed=S``) at commit ``856bdb7``, and a repeat of 293 of these runs at commit ``5640114`` gave the
same cycle counts. The 50% row comes from seeds 1 to 1,000 at commit ``501980a``. The plusarg sets,
in whole percent, the chance that ``px_valid`` rises in a cycle in which no beat is waiting. The
draws are random and independent from cycle to cycle, taken from the seed, and the rate holds for
the whole run. Each run measures two windows of 24 candidates per block at ``BLOCKS_PER_ROW`` 120
(blocks 4 to 128 and 134 to 248), each across one block-row change. A seed counts as meeting 40.00
only when both windows take exactly 40 cycles per candidate and engine (29,760 and 27,360 cycles).
A run stops after a first window above 40, so its second window is not measured.

===============  =============  =====================  ==================================
``px_valid``     Seeds          Seeds at 40.00         Highest cycles per candidate
===============  =============  =====================  ==================================
100%             1 to 3         3                      40.00
80%              1 to 32        32                     40.00
78%              1 to 256       256                    40.00
77%              1 to 512       512                    40.00
76%              1 to 256       255                    40.05 (seed 235)
75%              1 to 96        95                     40.05 (seed 53)
74%              1 to 96        91                     40.06
73%              1 to 96        89                     40.06
72%              1 to 96        57                     40.06
71%              1 to 96        48                     40.06
70%              1 to 32        6                      40.06
50%              1 to 1,000     0                      40.70 (seeds 527 and 594)
===============  =============  =====================  ==================================

Every miss from 70% to 76% is exactly one frame of 40 cycles within the window (40.05 in the
first window, 40.06 in the second). At 50% the first window lost 7 to 13 frames. A pattern with
``px_valid`` spread regularly over the cycles was not measured. The half-rate figure of the
Barbizon-ME Motion Estimator Specification, section 7.3, comes from the run without the plusarg,
which sends its last 120 blocks at 50% after the results of the first 130 have left. It is the
spread over that run's seeds 1 to 10,000, 40.35 to 40.82 cycles per candidate, and not a bound,
because the gaps of a random pattern have no upper limit. Other patterns can lose more frames, and
the worst seen is 40.82 (seed 6938).

----------------
3 Word formats
----------------

3.1 Candidate word
==================

The candidate word ``cand_data`` has the fields below. A dx or dy outside its range is clamped to
the range, and the result reports the clamped vector.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[7:0]      dx, signed, -88 to +88
[15:8]     dy, signed, -32 to +32
[16]       last of block
[31:17]    ignored
=========  ====================================================================

3.2 Pixel beat
==============

A pixel beat ``px_data`` holds 16 pixels of 8 bits, unsigned, with pixel j (0 the leftmost) in bits
``[8j+7:8j]``. A window word in a bank holds 8 pixels in the same order, so a strip beat's bits
``[63:0]`` form half 0 and bits ``[127:64]`` half 1.

3.3 Result word
===============

The result word ``res_data`` has the fields below.

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
[15:0]     score, signed, 14 fraction bits (+1.0 = 16384), -16384 to +16384
[23:16]    best dx, signed
[31:24]    best dy, signed
[47:32]    number of candidates scored in the block
[63:48]    block number, from 0 after the core reset, wrapping at 65,536
=========  ===========================================================================

The best candidate is chosen by the rule of the Barbizon-ME Motion Estimator Specification,
section 4.5, which also says which release follows which rule.

3.4 Engine candidate words
==========================

The top sends the engine four kinds of word on ``cand_data``, chosen by ``cand_kind`` as listed
below. Unlisted bits are 0.

====  ================  =========  =======================================================
Kind  Word              Bits       Field
====  ================  =========  =======================================================
0     candidate         [7:0]      dx, clamped
                        [15:8]     dy, clamped
                        [31:16]    sequence number in the block (0 = first in the stream)
                        [36:32]    base strip slot of the block's window
                        [39:37]    reference slot (block number mod 8)
1     block header      [15:0]     Sr
                        [47:16]    vr
2     end of block      [2:0]      reference slot
3     status clear      none       clears every status counter of the engine
====  ================  =========  =======================================================

3.5 Engine result word
======================

The engine's result word ``res_data`` has the fields below. A count of 0 is allowed, and the other
fields are then 0.

=========  ==================================================================
Bits       Field
=========  ==================================================================
[15:0]     best score
[23:16]    dx of the best
[31:24]    dy of the best
[47:32]    sequence number of the best
[63:48]    candidates this engine scored in the block
[66:64]    reference slot
=========  ==================================================================

3.6 Tags and status words
=========================

A read tag is ``{bank[2:0], T[3:0]}``, the bank of that half and the crossbar phase in which the
read reached its bank select. The engine's status words are selected by ``sts_sel`` as listed
below. All are 16 bits.

==========  ============================================================  ==========
sts_sel     Word                                                          On overflow
==========  ============================================================  ==========
0 to 7      read returns from bank ``sts_sel``                            wraps
8 to 15     tag or valid mismatches from bank ``sts_sel - 8``             saturates
==========  ============================================================  ==========

----------------------------------
4 Engine ports and protocols
----------------------------------

4.1 Ports
=========

The ports of ``me_engine`` are listed below. Every port is registered inside the engine (outputs
come from flops and inputs go into flops first), and every signal pin is on the north edge.

===================  ===  =====  ====================================================================
Port                 Dir  Width  Description
===================  ===  =====  ====================================================================
``clk``              in   1      core clock
``rst_n``            in   1      the top's synchronized core reset, synchronized again inside
``scan_en``          in   1      scan enable
``test_mode``        in   1      1 in ``shift``
``scan_in``          in   2      chain inputs
``scan_out``         out  2      chain outputs, tied to 0 in the RTL
``cfg_engine_id``    in   2      engine number e, tied at the instance, static
``xb_phase``         in   4      crossbar phase, t + 3 from a top register
``rreq_valid``       out  1      read request valid
``rreq_addr_even``   out  9      address for bank 2p
``rreq_addr_odd``    out  9      address for bank 2p+1
``rreq_pair``        out  2      pair p that the engine owns for this read
``rret_valid``       in   2      bit h: half h carries read data
``rret_tag_even``    in   7      tag of the bank 2p half
``rret_tag_odd``     in   7      tag of the bank 2p+1 half
``rret_data``        in   128    [63:0] bank 2p word, [127:64] bank 2p+1 word, or a reference word
``rret_ref_valid``   in   1      ``rret_data[63:0]`` is a reference word
``rret_ref_addr``    in   8      reference queue address, ``32*slot + 2*row + half``
``cand_valid``       in   1      word valid
``cand_kind``        in   2      word kind (section 3.4)
``cand_data``        in   48     word
``cand_credit``      out  1      one pulse for each queue entry freed
``res_valid``        out  1      block result valid
``res_data``         out  67     block result (section 3.5)
``sts_sel``          in   4      status word select
``sts_data``         out  16     selected status word
===================  ===  =====  ====================================================================

4.2 Reads
=========

The engine's registered copy of ``xb_phase`` equals t + 2 (mod 16) in every cycle, where t is the
top's crossbar counter. An engine that forms a read in cycle n reads T from that register and
issues the read for pair ``(e + floor(T/2)) mod 4``. The request leaves on the ``rreq_`` ports in
cycle n+1, and its return arrives on the ``rret_`` ports in cycle n+5, four cycles later, with
``rret_valid`` set for each half that carries data and tag ``{2p+h, T}`` on half h. It sits in the
engine's input register in cycle n+6. A return that comes from another bank, or in another cycle,
fails the tag or valid check, counts as a mismatch of that bank and fires an RTL assertion.

Engine e makes no read in frame cycles ``e*FRAME_CYCLES/4`` to ``e*FRAME_CYCLES/4 + 7``, where
frames of ``FRAME_CYCLES`` cycles are counted from the engine's own reset release.

4.3 Reference words
===================

A reference word arrives with ``rret_ref_valid`` set, only in a cycle in which ``rret_valid`` is
0, and the engine writes it into its reference queue in the cycle after it sits in its input
register. The engine reads its reference queue in the cycle after a read's data sits in its input
register, so reference writes and reads never meet.

The top stages each block's 16 reference beats in a store, one place a beat. Once the last beat
is in, the store offers the block's 32 words in order, one a cycle, and starts again after word
31. Word w is row ``w div 2``, half ``w mod 2``, and goes to queue
address ``32*slot + w``. Every engine takes the offered word in any cycle in which its return
station carries no read data and it does not yet hold that word. An engine that has only its 8
gap cycles per frame still sees 8 new words each frame, because the 40-cycle frame moves the
32-word rotation on by 8, so it has the whole block within 4 frames.

The reference-statistics unit reads the store during its first four passes (128 cycles), two
pixels of every word a pass, and forms Sr and vr about 21 cycles after the fourth pass. The store
holds the block until every engine holds all 32 words and the four passes are done. The block's
reference counts as written 4 cycles later, once the last word has passed the offer, return and
engine input registers, and the dispatcher starts the block only when its reference is written,
its statistics are known and its window strips are in the banks.

4.4 Candidate queue
===================

Every word of kind 0, 1 or 2 takes one entry of the engine's candidate queue, and the engine
pulses ``cand_credit`` once for each entry it frees. The top starts with ``CAND_QUEUE`` (4) credits
per engine after the core reset and sends a word only while it holds a credit. Every engine
receives the header and the end-of-block marker of every block, even if it gets no candidate of
that block.

A word of kind 3 takes no entry and returns no credit. The top sends it to all four engines at
once, in the cycle after a CONTROL write with bit 0 set reaches the core, ahead of any other word.
The engine clears all 16 status counters in the cycle after the word sits in its input register.

4.5 Results and status
======================

The engine raises ``res_valid`` for one cycle for each block, in block order, after the block's
end-of-block marker. There is no ready, and the top takes every result into a queue of eight per
engine. ``sts_data`` is registered and shows the word that ``sts_sel`` selects 2 cycles after
``sts_sel`` changes. The top sets ``sts_sel`` of all four engines when an ENGINE_STATUS access
reaches the core and samples ``sts_data`` 4 cycles later, one cycle after it is valid, to cover
the wire back from the engine.

----------------
5 Register port
----------------

5.1 Host protocol
=================

An access on ``ctl_clk`` runs in four steps:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them.
2. The port raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid on a read.
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack`` at the first edge that samples ``reg_req`` low, and the next access
   may start.

``reg_ack`` and ``reg_rdata`` are driven from flops. ``reg_rdata`` is 0 with the acknowledge of a
write, whatever the address, holds its value between accesses, and the control reset clears it
to 0. The latency is counted in ``ctl_clk`` edges, the edge that samples ``reg_req`` high being the
first, as listed below. The core answer delay d is the number of ``clk`` cycles from ``core_req``
to ``core_done`` (section 5.2), which is 5 in ``me_top``.

=========================  ===================================================  ==============
Access                     Edge that raises ``reg_ack``                         In ``me_top``
=========================  ===================================================  ==============
ID or STATUS               3, that is two cycles after the request is sampled   3
core register              at most 7 + ceil((4 + d) x 8.474 / 40)               at most 9
=========================  ===================================================  ==============

The register-port testbench (``tests/reg_port/run.sh``, seed 1) measured 3 edges for ID and
STATUS, 8 to 9 for a core read with d = 1 (bound 9) and 12 with d = 16 (bound 12). A core access
waits with ``reg_ack`` low while the core is in reset.

5.2 Crossing
============

The control domain reaches the core registers through a toggle handshake, with a request toggle
in ``ctl_clk`` and an acknowledge toggle in ``clk``, each synchronized by ``me_sync`` in the other
domain. The steps of a core access are listed below.

1. The control side starts the access only when the core is running and the handshake is idle,
   that is when its synchronized copy of its own request toggle equals the synchronized
   acknowledge toggle. It loads the held write flag, address and data at the edge that starts the
   access, which is the first edge that samples ``reg_req`` unless the access waits (section 8.1).
2. At the next edge a single flop flips the request toggle.
3. The core side sees the change through its synchronizer, pulses ``core_req`` for one cycle and
   loads ``core_we``, ``core_addr`` and ``core_wdata`` from the held fields at the same edge. They
   stay stable until the next request.
4. The core register block answers with a ``core_done`` pulse at most 16 ``clk`` cycles after
   ``core_req``, with ``core_rdata`` valid with it. The core side then copies the request toggle
   into the acknowledge toggle and captures the read data, which stays stable until the next
   answer.
5. The control side takes the read data in the cycle in which the synchronized acknowledge toggle
   reaches the expected value. It accepts the acknowledge only if the synchronized core reset
   state stays clear for that cycle and the two after it, and then raises ``reg_ack``.

The held write flag, address and data have no reset, and they load only while no request is
outstanding. The request toggle is cleared by the core reset through its own ``me_reset_sync`` in
``ctl_clk`` and is left alone by ``ctl_rst_n``. The core side takes requests only once both
toggles are 0 after a core reset, because the request toggle is held at 0 until two ``ctl_clk``
edges after ``rst_n`` rises and flips again only after the control side has seen the core
running.

The module ``me_reg_port`` holds the control side and the crossing. Its core-side ports are listed
below.

==================  ===  =====  ===============================================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================================
``clk``             in   1      core clock
``core_rst_n``      in   1      the top's synchronized core reset
``core_req``        out  1      one-cycle pulse, an access to a core register
``core_we``         out  1      write flag, stable from the pulse until ``core_done``
``core_addr``       out  16     address, stable from the pulse until ``core_done``
``core_wdata``      out  32     write data, stable from the pulse until ``core_done``
``core_done``       in   1      one-cycle pulse, at most 16 cycles after ``core_req``
``core_rdata``      in   32     read data, valid with ``core_done``
==================  ===  =====  ===============================================================

Its control-side ports are listed below.

==================  ===  =====  ===============================================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================================
``ctl_clk``         in   1      control clock
``ctl_rst_n``       in   1      raw control reset pin, synchronized inside
``test_mode``       in   1      passes the raw reset pins in ``shift``
``rst_n``           in   1      raw core reset pin, synchronized into ``ctl_clk``
``reg_*``                        the register port of section 1, all its inputs and outputs
==================  ===  =====  ===============================================================

------------
6 Registers
------------

Registers are 32 bits wide at byte addresses, and the decode uses all 16 address bits. ID and
STATUS live in the control domain, and every other address goes to the core. An unmapped address
reads 0 and ignores writes, and every access completes. The register map is listed below.

===========================  =================  ======  ======  ============  ====================================================
Address                      Name               Domain  Access  Reset         Description
===========================  =================  ======  ======  ============  ====================================================
0x0000                       ID                 ctl     RO      0x4D450100    design identifier
0x0004                       CONTROL            core    WO      0             bit 0: write 1 to clear the engines' status
                                                                              counters; reads 0
0x0008                       STATUS             ctl     mixed   0             see below
0x0010                       BLOCKS_PER_ROW     core    RW      120           bits [15:0]: block row length, 0 acts as 1;
                                                                              bits [31:16] read 0
0x0014                       SCRATCH            core    RW      0             32 bits, no function
0x0018                       BLOCKS_DONE        core    RO      0             results sent, 32 bits, wrapping
0x001C                       CANDIDATES_IN      core    RO      0             candidates accepted, 32 bits, wrapping
0x0100 + 0x40*e + 4*k        ENGINE_STATUS      core    RO      0             engine e (0 to 3) status word k (0 to 15), bits
                                                                              [15:0] as ``sts_data`` with ``sts_sel`` = k,
                                                                              bits [31:16] read 0
===========================  =================  ======  ======  ============  ====================================================

The STATUS bits are listed below.

=====  ==============  ======  =====  ==================================================================
Bit    Name            Access  Reset  Description
=====  ==============  ======  =====  ==================================================================
0      ABORT           W1C     0      an access was completed by the control side because of a core reset
1      CORE_IN_RESET   RO      live   the core reset state, synchronized into ``ctl_clk``
31:2   none            RO      0
=====  ==============  ======  =====  ==================================================================

A read of BLOCKS_PER_ROW returns the value written, 0 included. Writes to read-only registers and
bits are ignored. The core reset sets the core registers to their reset values, and the control
reset clears STATUS.ABORT. STATUS is read at the edge that samples the request. CORE_IN_RESET is
set at the second ``ctl_clk`` edge after ``rst_n`` falls and cleared at the fourth after it rises
(one edge later where a synchronizer resolves late), and a STATUS read returns it as it was before
the edge that samples the request. A write to a core register takes effect in the ``clk`` cycle
after ``core_req``, before ``reg_ack`` rises.

-----------------------
7 Requests that meet
-----------------------

The outcome wherever two requests can meet on one address or resource is listed below. Where
the table says that the order is free, either order is correct and the testbench accepts both.

==========================================  ====================================================================
Requests                                    Outcome
==========================================  ====================================================================
window write and read on one bank           Never in one cycle. A write to pair p takes only a cycle in
                                            which the bank select serves the owner's station and that
                                            station holds no valid request. Reads never wait.
window write and a read of the same slot    Never meet. The dispatcher starts a block only after its
                                            strips are written, and a strip slot is rewritten only after
                                            every block that reads it has returned its results.
two engines on one bank                     Never meet, because engine e owns pair
                                            ``(e + floor(T/2)) mod 4`` and the owners differ in every phase.
reference word and read data on one         Read data has the station. The loader offers a reference word
return station                              only in a cycle in which the station carries no read data.
reference write and read on one queue       Never meet. Writes take only the free cycles, reads only the
                                            busy ones, and an RTL assertion checks it. A reference slot is
                                            rewritten only after its block's results have left every engine.
CONTROL clear and a status counter          The clear wins in that cycle, so the counter reads 0 and the
increment in the same cycle                 increment is lost. An increment in the next cycle counts.
read of a counter and its increment         The order is free. The read returns the value before or after
                                            the increment, never a mixture of the two.
BLOCKS_PER_ROW written while blocks are     The new value takes effect for the first row whose first
in flight                                   block's first pixel beat is transferred after the write has
                                            reached the core. The current row keeps its length.
CONTROL clear and candidate words           The clear word goes to every engine in the cycle after the
                                            write reaches the core, ahead of any other word, and a
                                            candidate in the dispatcher's input register waits in that
                                            cycle with ``cand_ready`` low.
candidates ahead of their pixels            The block's first candidate waits in the dispatcher's input
                                            register, and the next ones wait with ``cand_ready`` low,
                                            until the block's window and reference block are written
                                            and its statistics are known.
pixels ahead of their candidates            The pixel stream runs ahead as far as the eight reference
                                            slots and the staging store allow, then ``px_ready`` falls.
equal scores in one block                   The shorter vector wins, then the candidate that came first
                                            in the candidate stream, whichever engines scored them
                                            (release 1.5; the specification, section 4.5).
two host accesses                           Never meet, because an access starts only after the last one's
                                            ``reg_ack`` has fallen.
==========================================  ====================================================================

-----------
8 Resets
-----------

8.1 Each reset alone
====================

Each reset is asserted asynchronously, released through a synchronizer in its own domain and must
last at least 200 ns (5 ``ctl_clk`` periods, 24 ``clk`` periods). Both clocks run during a reset.
The design needs about 80 ns of ``rst_n``, two ``ctl_clk`` periods, so the minimum keeps a margin,
and every reset test runs at exactly 200 ns. The action of each reset alone is listed below.

=============  =================================================  ==============================================
Reset          Clears                                             Ports during the reset
=============  =================================================  ==============================================
``rst_n``      engines, crossbar, loader, dispatcher, merge,      ``px_ready``, ``cand_ready``, ``res_valid``
               core registers, the request toggle                 low; a core access waits with ``reg_ack`` low;
                                                                  ID and STATUS answer
``ctl_rst_n``  STATUS.ABORT and the control side's access         ``reg_ack`` low, no access accepted; the
               state, but neither the request toggle nor the      streams and the core run on
               held write flag, address and data
=============  =================================================  ==============================================

After the core reset, every core register holds its reset value until the next write, the block
and strip counts restart at 0, and the engines leave reset 2 ``clk`` cycles after the rest of the
core. After the control reset, the port accepts a new access two ``ctl_clk`` edges after the
release, when its synchronizers have settled, so STATUS.CORE_IN_RESET is valid in every access. A
core access also waits until the acknowledge toggle matches the request toggle, that is until an
access cut off by the control reset has finished in the core. An access that the host raises in
the first cycle after either reset ends waits for these points and then completes normally.

The host treats ``ctl_rst_n`` as its own reset. It must lower ``reg_req`` while ``ctl_rst_n`` is
low, because a request still high after the reset is taken as a new access. It starts a cut
access again afterwards if it still needs it. After a control reset that cut a BLOCKS_PER_ROW
write, the host reads BLOCKS_PER_ROW before it sends the first beat of the next block row.

8.2 Transfers cut by a reset
============================

A register access is open from the edge that samples ``reg_req`` until ``reg_ack`` rises. The
outcomes of a reset that meets an access are listed below, and they hold for a reset that starts in
any cycle of the access. Each edge count is one edge later where a synchronizer resolves late. The
core has taken an access at the ``clk`` edge that samples ``core_done``.

===============================================  =========================================================
Case                                             Outcome
===============================================  =========================================================
``rst_n`` falls before the core has taken the    The control side completes the access with ``reg_ack``,
access                                           read data 0 and STATUS.ABORT set.
``rst_n`` falls after the core has taken the     Either outcome may occur. The access is acknowledged
access                                           normally with correct read data, by the third
                                                 ``ctl_clk`` edge after ``rst_n`` falls, before the control
                                                 side sees the reset, or it completes as in the row above.
access raised while ``rst_n`` is low             An access whose request is first sampled at the first or
                                                 second ``ctl_clk`` edge after ``rst_n`` falls is started
                                                 and then completes as in the first row. One first sampled
                                                 later waits and completes normally after the core leaves
                                                 reset, and STATUS.ABORT is unchanged.
``ctl_rst_n`` while an access is open            ``reg_ack`` stays low and the host sees no completion. A
                                                 write whose request toggle has flipped finishes whole in
                                                 the core, once, with the held address and data, even
                                                 after the reset has ended. A write not yet sent never
                                                 happens. Address and data are never a mixture of old and
                                                 new.
both resets together                             Both domains clear. No write from before the resets
                                                 happens after them, and the next access completes
                                                 normally.
===============================================  =========================================================

A core reset clears every core register, so a write cut off by it leaves no trace after the
reset, whichever way the access ends. There is never an acknowledge without the core's answer,
and no access reaches the core twice.

The two cases that the design review found in the register port are requirements of the design
and are met as follows:

1. A core reset alone never falsely completes a register write and never repeats an old one. The
   control side accepts an acknowledge only if the core reset state stays clear for the capture
   cycle and the two after it. The core reset clears the request toggle through its own
   synchronizer in ``ctl_clk``, and the core takes requests only once both toggles are 0.
2. A control reset alone never changes the address and data while the core captures them. The
   held write flag, address and data have no control reset and load only while no request is
   outstanding. The request toggle flips one cycle after the load, from a single flop, and the
   control reset leaves it alone, because the core would take a change as a new request.
