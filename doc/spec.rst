Nairobi-RXDM specification
==========================

Nairobi-RXDM is the adaptive tone-map receiver of a broadband power-line
modem. It takes the FFT output one carrier pair per cycle, trains a channel
estimate on each preamble symbol, looks up the tone map that each frame-control
word selects, equalizes and demaps every payload carrier to max-log soft bits,
sums the copies of robust-mode frames, and packs the soft bits into 144-bit
beats for the turbo decoder. The block is one flat level, ``rxdm``, in IHP
SG13G2. It runs at 117.5 MHz on ``clk_core`` at the slow corner (1.08 V,
125 C), with a 50 MHz register port on ``clk_host``.

Ports, the register map and the outcome of colliding requests are given in
:doc:`interface`. This document gives the function, the cycle behaviour that a
testbench can observe, the structure, the floorplan and the clocking.

Data flow
---------

Traffic arrives in frames. A frame is a preamble symbol, a frame-control (FC)
word, then one or more payload symbols, the last of which the FFT marks as the
last payload symbol. The preamble trains the channel estimate. The FC word
selects the tone map and the robust mode. Each payload symbol is equalized
with the stored estimate and demapped with the frame's tone map.

Every symbol has ``LAST_PAIR + 1`` carrier pairs, numbered 0 to ``LAST_PAIR``,
where ``LAST_PAIR`` is a register (reset value 1023, so 2,048 carriers). Pair
``p`` holds carriers ``2p`` and ``2p+1``.

.. list-table:: Symbol types on ``fft_sym``
   :header-rows: 1

   * - ``fft_sym``
     - symbol
     - what the block does with its pairs
   * - 0
     - preamble
     - trains the channel estimate of its carriers
   * - 1
     - payload
     - equalizes and demaps them with the open frame's map
   * - 2
     - last payload
     - as payload; accepting its pair ``LAST_PAIR`` ends the frame
   * - 3
     - other
     - accepts and discards them, with no index check

A preamble symbol may arrive at any time, also inside a frame. Its estimates
are used by every payload pair accepted after its last write. In a normal
frame the preamble precedes the FC word.

Pair sequencing
~~~~~~~~~~~~~~~

The block keeps one expected pair index for preamble and payload pairs. It is
0 after reset and after each symbol's pair ``LAST_PAIR``, and it steps by one
on every pair that is taken. A pair that is accepted and dropped (out of
order, a payload pair with no frame open, or type 3) is not taken and leaves
the expected index as it is. A pair whose ``fft_pair`` differs from the
expected index is accepted and dropped, and the sticky error ``ERR_ORDER`` is
set. The block does not resynchronize by itself, so a lost pair stalls the
symbol until the FFT sends the expected index or a core reset.

A payload pair that arrives while no frame is open is accepted and dropped. A
payload pair with no frame open sets ``ERR_NOFRAME`` alone, whatever its index.

In release 1.0, ``LAST_PAIR`` must only be written while no frame is open and
no preamble is in progress, and a write at another time gives a symbol length
that is not specified. From release 1.1 a write is accepted at any time and
held until the next symbol boundary outside a frame, so every symbol keeps
the length it started with. :doc:`interface` (Symbol length changes) gives
the exact rule, and :doc:`eco` the change. From release 1.3 a write that
drops a held value sets the sticky error ``ERR_REPLACED``, and the read-only
register ``RELEASE`` gives the release.

Channel estimation
------------------

The preamble carries a known QPSK symbol on every carrier, made by a
scrambler. The scrambler is a 10-bit linear feedback shift register ``s``
with the polynomial x^10 + x^3 + 1, loaded with all ones at pair 0 of every
preamble symbol. Each step outputs ``b = s[9] xor s[2]`` and then shifts,
``s = {s[8:0], b}``. Carrier ``k`` takes the outputs of steps ``2k`` and
``2k+1`` as ``bI`` and ``bQ``, so the first output bit is ``bI`` of carrier
0. The reference is ``c = sI + j sQ`` with ``sI = 1 - 2 bI`` and
``sQ = 1 - 2 bQ``.

For the seed of all ones the first eight outputs are 0, 0, 0, 1, 1, 1, 0, 0,
so carriers 0 to 3 have the references 1 + j, 1 - j, -1 - j and 1 + j.

Each received preamble carrier ``y`` is correlated with its reference, which
removes the reference's sign:

.. math::

   r_I = s_I y_I + s_Q y_Q, \qquad r_Q = s_I y_Q - s_Q y_I

Both parts fit 14 bits. The estimate is smoothed over three neighbouring
carriers, with the symbol's edge carriers repeated:

.. math::

   h_k = r_{k-1} + 2 r_k + r_{k+1}, \qquad r_{-1} = r_0,\ r_N = r_{N-1}

where ``N = 2 (LAST_PAIR + 1)``. The parts of ``h`` lie within -16,384 to 16,384 and are
stored exactly, as 16-bit fields, with no rounding. Carriers above ``N - 1`` keep their old
estimates.

Pair ``p`` is stored in estimate bank ``p[0]`` at address ``p[9:1]`` as one
64-bit word:

.. list-table:: Estimate word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``hI`` of carrier ``2p``
   * - 31:16
     - ``hQ`` of carrier ``2p``
   * - 47:32
     - ``hI`` of carrier ``2p+1``
   * - 63:48
     - ``hQ`` of carrier ``2p+1``

Because smoothing needs the next pair, pair ``p`` is written only after pair
``p+1`` has been taken, and the last two pairs are written after the symbol's
last pair. These writes can wait behind the pairs queued ahead of them, and
``STATUS`` bit 9 reads 1 until the last one has landed. A payload pair is held inside the block until every write of an
earlier preamble has ended, so it never reads a stale or half-written
estimate.

Slot lookup and tone maps
-------------------------

The slot table has 16 entries, each with a valid bit, a 12-bit link ID, a
4-bit map index and a 3-bit tone-map number (registers ``SLOT0`` to
``SLOT15``). An accepted FC word is compared with every valid entry. The
lowest-numbered entry whose link ID and map index both equal the word's
selects the frame's tone map. If no entry matches, the frame uses no carrier,
``ERR_MISS`` is set, and the frame ends with the empty beat described under
`Packing`_.

The frame also takes the noise setting ``NOISE`` of its map and the robust
code ``fc_robust``, all sampled when the FC word is accepted. Writes to slot
or noise registers during a frame apply to later frames.

A tone map holds a 4-bit code for each of 2,048 carriers, eight carriers to a
32-bit word. Map ``m`` lies in tone-map RAM ``m/2`` at word addresses
``256 (m mod 2)`` to ``256 (m mod 2) + 255``. Word ``w`` holds carriers
``8w`` to ``8w+7``, carrier ``8w+j`` in bits ``4j+3:4j``.

.. list-table:: Tone-map codes
   :header-rows: 1

   * - code
     - modulation
     - bits per axis ``m``
     - soft bits per carrier
   * - 0
     - unused
     - 0
     - 0
   * - 1
     - BPSK
     - 1 (I only)
     - 1
   * - 2
     - QPSK
     - 1
     - 2
   * - 3
     - 16-QAM
     - 2
     - 4
   * - 4
     - 64-QAM
     - 3
     - 6
   * - 5
     - 256-QAM
     - 4
     - 8
   * - 6
     - 1024-QAM
     - 5
     - 10
   * - 7
     - 4096-QAM
     - 6
     - 12
   * - 8 to 15
     - reserved
     - 0
     - 0, and ``ERR_CODE`` is set

Carrier lanes
-------------

Each carrier with a used code is equalized and demapped. All arithmetic is
exact two's complement unless a step says otherwise. With ``y`` the received
carrier (12-bit parts) and ``h`` its estimate (16-bit parts):

1. Equalize: ``zI = yI hI + yQ hQ``, ``zQ = yQ hI - yI hQ`` (29-bit signed),
   and the estimate's power ``p = hI^2 + hQ^2`` (32-bit unsigned). These
   widths hold for any 16-bit estimate, including one written by the host.
2. Scale by the map's noise setting, mantissa ``M`` (8 bits, unsigned) and
   shift ``E`` (5 bits): ``z'I = floor(zI M / 2^E)``, likewise ``z'Q``, and
   ``p' = floor(p M / 2^E)``. The floor is an arithmetic right shift.
3. Clamp: ``z'I`` and ``z'Q`` to -131,071 to 131,071, ``p'`` to 0 to 262,143.
4. Demap each axis with ``m`` bits per axis, in the piecewise-linear max-log
   form for Gray-coded square QAM:

   .. math::

      L_0 = z', \qquad L_k = \lfloor p' / 2^k \rfloor - |L_{k-1}|,
      \quad k = 1 \ldots m-1

5. Clamp each ``L`` to -31 to 31, which is the soft bit. A positive soft bit
   favours a 0 bit.

The soft bits of one carrier are in the order I0, Q0, I1, Q1 and so on up to
I(m-1), Q(m-1). BPSK gives I0 alone.

The demapper assumes the transmitter's axis levels
``(2i + 1 - 2^m) 2^(6-m) D`` for ``i = 0 .. 2^m - 1``, with the unit ``D``
equal to the estimate's gain divided by 64. So the thresholds of every order
are ``p / 2^k`` before scaling, and one scaling serves every code. For
example, a 16-QAM carrier with ``z' = 1000 + 300 j`` and ``p' = 2400`` has
``L = (1000, 300, 200, 900)`` and the soft bits 31, 31, 31, 31. With
``p' = 2400`` and ``z' = -10 + 25 j`` it gives -10, 25, 31, 31.

Robust mode
-----------

An FC word with ``fc_robust`` not 0 opens a robust frame with ``C`` copies:

.. list-table::
   :header-rows: 1

   * - ``fc_robust``
     - copies ``C``
   * - 0
     - normal frame
   * - 1
     - 2
   * - 2
     - 4
   * - 3
     - 5

In a robust frame every carrier whose code is 1 to 7 carries QPSK, whatever
its code, and gives the two soft bits I0 and Q0. Codes 0 and 8 to 15 mark
notched carriers, which carry nothing, and 8 to 15 still set ``ERR_CODE``. The used carriers of a symbol,
counted in carrier order from 0, give the bit positions ``b = 0 .. 2U-1``,
where ``U`` is their number: used carrier ``u`` gives ``b = 2u`` (I0) and
``b = 2u + 1`` (Q0).

The transmitter sends ``C`` copies of ``K`` bits, where ``K`` is the robust
length of the map (register ``NOISE``, field ``K``, 0 to 2,048). Copy ``c``
of bit ``k`` sits at position ``b = cK + k``. Positions from ``CK`` to
``2U - 1`` are padding. Software sets ``K = floor(2U / C)`` for the map and
the frame's ``LAST_PAIR``. With a larger ``K`` the soft bits whose copy 0 is
missing have unspecified values, while their number and order still hold.

For every symbol the combiner forms the sums

.. math::

   S_k = \mathrm{clamp}\Big(\sum_{c} L(cK + k), -127, 127\Big)

over the copies present, and the symbol gives the ``K`` soft bits
``clamp(S_k, -31, 31)``, for ``k = 0 .. K-1`` in order, after its last pair.
Five copies of 31 reach 155, so only the fifth addition can saturate, and a
sum that saturates after each addition gives the same result.

Example: a one-pair symbol with both carriers used and ``C = 2`` has
``U = 2`` and ``K = 2``. The soft bits of carrier 0 are copy 0 of bits 0 and
1, and those of carrier 1 are copy 1, so the symbol gives
``clamp(I0(0) + I0(1))`` and ``clamp(Q0(0) + Q0(1))``.

Packing
-------

The soft bits of a frame form one stream: for each payload symbol in order,
either its carriers in order (normal frame) or its ``K`` combined bits (robust
frame). The packer cuts the stream into beats of 24 values. Value ``i`` of a
beat is ``sb_data[6i+5:6i]``, in two's complement. Every beat carries 24
values except the last beat of the frame, which carries 1 to 24. ``sb_count``
gives the number of values, and the unused fields of a partial beat are 0.
``sb_last`` marks the frame's last beat.

A frame that gives no soft bit at all (a slot miss, a map of unused carriers,
or a robust frame with ``K = 0``) gives exactly one beat, with ``sb_count`` 0,
``sb_data`` 0 and ``sb_last`` 1.

The end of a frame is known only when its last pair has been taken, so the
packer holds its newest full beat until another soft bit arrives or the frame
ends. A frame whose top carriers are unused therefore still ends with
``sb_last`` on its last full beat.

Frame order is kept at the output. Every beat of a frame leaves before the
first beat of the next frame.

Flow control
------------

``fft_ready``, ``fc_ready`` and ``sb_valid`` are driven from registers. Every
input handshake follows the usual rule: a transfer takes place in a cycle in
which valid and ready are both high. ``sb_data``, ``sb_count`` and ``sb_last``
hold while ``sb_valid`` is high and ``sb_ready`` is low.

FFT input
~~~~~~~~~

The block accepts one pair per cycle within a symbol, for every code and for
robust frames too, as long as the decoder takes one beat per cycle. It may
hold ``fft_ready`` low in these cases:

* its output buffer could not hold every beat of the pairs in flight
* the pair belongs to a robust symbol whose buffer still holds the sums of
  an earlier symbol that has not been drained
* its input queue is full while an earlier pair waits for its tone-map codes
  or for the estimate writes of a preamble
* in the two-lane part, for one cycle after a host access has waited 8 cycles
  for a tone-map or estimate RAM (:doc:`interface`, Waiting for a RAM)

The workload figure ``symbol_lane_cycles`` is ``LANES`` times the number of
``clk_core`` cycles from the first to the last accepted pair of a 2,048-carrier
symbol, both included. With the decoder always ready it is at most 2,048 for
every normal and robust symbol.

Frame control
~~~~~~~~~~~~~

``fc_ready`` is high only when all of these hold:

* no frame is open, that is the previous frame's last pair has been accepted
* every robust buffer of the previous frame has been drained
* the output buffer has room for the first payload pair

After an FC word is accepted, its frame's first payload pair is accepted at
most 6 cycles later, provided the FFT offers it from the next cycle. This
holds after a preamble of any length, including one pair. The workload figure
``fc_to_payload_cycles`` is the largest such distance in cycles.

An FC word offered while a frame is open or draining waits, and is not an
error.

The FFT must not offer a frame's payload pairs before that frame's FC word has
been accepted. ``fft_ready`` does not depend on ``fc_ready`` or on the frame
state, and a payload pair that arrives while no frame is open is accepted and
dropped with ``ERR_NOFRAME`` (see `Pair sequencing`_). Such pairs never enter
the input queue, so ``fft_ready`` stays high and the block takes one of them in
every cycle, at both rates. So when ``fc_ready`` still holds the next FC word
back, for example while the robust buffers of the previous frame drain, every
payload pair offered meanwhile is lost, and the frame that follows misses
them. The one-lane part takes these pairs at one a cycle as well, although it
issues valid pairs only every second cycle. The ``errors`` run checks the
dropping of payload pairs sent without a frame.

Errors
------

Errors never stop the block. Each one sets a sticky bit in ``STATUS``, which
software clears by writing 1.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - status bit
   * - pair index out of order
     - pair accepted and dropped, expected index unchanged
     - ``ERR_ORDER``
   * - payload pair with no open frame
     - pair accepted and dropped
     - ``ERR_NOFRAME``
   * - reserved tone-map code
     - carrier treated as unused
     - ``ERR_CODE``
   * - FC word matches no slot
     - frame uses no carrier and ends with the empty beat
     - ``ERR_MISS``
   * - ``LAST_PAIR`` written while a value is held, or in the cycle in which
       the held value takes effect (from release 1.3)
     - the written value is used and the held one is dropped
     - ``ERR_REPLACED``
   * - FC word while a frame is open or draining
     - waits on ``fc_ready``
     - none

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. In test mode the synchronizers are
bypassed.

A core reset (``rst_core_n``) alone returns the datapath, the slot table,
every setting and ``STATUS`` to their reset values, and drops every frame and
beat in flight. RAM contents are kept. While it is asserted, and until its
release has passed the synchronizer, ``fft_ready``, ``fc_ready`` and
``sb_valid`` are low. The host side keeps running. A host request that meets
a core reset waits and is served after the reset ends. The host side learns
of the core reset through a two-flop synchronizer, so an acknowledge that the
core raised before the reset and that is already on its way can still reach
``host_ack`` up to three ``clk_host`` cycles after the reset is asserted,
with the read data of the access performed before the reset. Any other
request whose acknowledge had not yet reached ``host_ack`` is performed again
after the reset. An acknowledge that has reached ``host_ack`` stays high,
with its read data, until ``host_req`` falls, whatever the core reset does.

:doc:`host_port` gives the crossing of the register port and the behaviour
of each reset in detail.

A host reset (``rst_host_n``) alone returns the register port to idle and
holds ``host_ack`` low. An access that the core side has already started is
finished, and a write reaches its target exactly as requested. After the host
reset, no new request is forwarded until the core side shows that the old
access has ended. The datapath is not disturbed.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input stage
     - ``rxdm_input``
     - FFT queue, pair sequencing, estimate reads, issue of pairs to the lanes
   * - frame control
     - ``rxdm_frame``
     - FC handshake, slot lookup, frame context
   * - tone-map reader
     - ``rxdm_tmap``
     - code stream of the open frame, one RAM word per four pairs
   * - channel estimator
     - ``rxdm_chest``
     - scrambler, correlation, smoothing, estimate writes
   * - carrier lane (``LANES``)
     - ``rxdm_lane``
     - equalization, scaling, demapping
   * - robust combiner
     - ``rxdm_combine``
     - copy sums in the ping-pong buffers, drain in bit order
   * - packer
     - ``rxdm_pack``
     - beats, output buffer, output credits
   * - registers
     - ``rxdm_regs``
     - settings, status, host access to the RAMs
   * - host bridge
     - ``rxdm_host_bridge``
     - clk_host handshake and the crossing into clk_core

Memories sit behind ``rxdm_sram_1p512x32``, ``rxdm_sram_1p512x64`` and
``rxdm_sram_2p512x32``, which tie the BIST inputs low and ``A_DLY`` and
``B_DLY`` high and register the read data. A read issued in cycle ``t`` gives
its data in cycle ``t + 2``. Clock gates sit behind ``rxdm_clock_gate``,
synchronizers behind ``rxdm_sync`` and ``rxdm_reset_sync``.

The datapath has priority over the host on every RAM. The tone-map reader
reads one word in four cycles at full rate, and a symbol of two or more pairs
alternates the estimate banks, so the host finds free cycles on every RAM
within a few cycles. One-pair symbols can keep a RAM busy for much longer, as
:doc:`interface` (Waiting for a RAM) describes.

RTL freeze
----------

The RTL is frozen as of commit c1fd1c1. From there on an RTL change needs a
reason from a report, a review or a failing test, and revision B is built
from the same netlist. Synthesis warns that a few array reads in the input
queue, the combiner and the packer could pass the end of their arrays. Their
pointers wrap before the end, so no such read happens, and the equivalence
check takes those reads as free values.

Sizing
------

``LANES`` is the only sizing parameter, and the block is built with
``LANES = 1``. The plan sets it to the value whose cell count at the first
synthesis is nearest the estimate of 31,000 cells. The whole block counted
42,067 cells at ``LANES = 2`` and 31,070 at ``LANES = 1``, so one lane was
chosen (``runs/01_first_synthesis.rst`` has the counts per unit). With one
lane the input stage accepts a pair every second cycle and sends its two
carriers through the lane one after the other, so throughput halves to
117.5 M carriers/s, as the requirements allow. A 2,048-carrier symbol then
takes 2,047 cycles, and ``symbol_lane_cycles`` (``LANES`` times the cycles)
stays within 2,048.

The output buffer follows the lane count. It must hold every beat in flight
between the issue of a pair and the packer. At one lane the workload keeps
full rate with 10 entries and not with 8, and 12 are built. At two lanes
16 are built.

Two-lane part
-------------

``rxdm_2lane`` (release 2.0) is the same block at ``LANES = 2``, kept in the
same repository as a second part for the same slot. Its sources are release
1.3's with one more patch (``two_lane/rxdm_2lane.patch``). It has the ports,
register map and function of release 1.3, with ``RELEASE`` reading
``0x00000020`` and a bound on the host's wait for a RAM.

Each lane takes one carrier of a pair, so the input stage issues a pair in
every cycle of a symbol, for every code and in robust mode: 235 M carriers/s,
and a 2,048-carrier symbol in 1,024 cycles. The workload figure is
``symbol_cycles``, the number of ``clk_core`` cycles from the first to the last
accepted pair of a 2,048-carrier symbol, both included, largest over the
workload's symbols with the decoder always ready. The workload run holds an
all-4096-QAM frame, which fills a beat in every cycle, and robust symbols of 2,
4 and 5 copies at the worst alignment of copy boundaries on sum words. There a
one-carrier notch moves every later pair across a word boundary, and the copy
length is chosen so that one pair adds into the last sum word of one copy,
which it straddles, and into word 0 of the next, three sum words in one cycle.

.. list-table:: Workload figures of release 2.0's sign-off of revision A (``runs/12_release_2_0.rst``)
   :header-rows: 1

   * - figure
     - limit
     - two-lane part
   * - ``symbol_cycles``
     - at most 1,024
     - 1,024
   * - ``fc_to_payload_cycles``
     - at most 6
     - 1

At one pair per cycle a tone-map or estimate RAM can be busy in every cycle of
a frame of one-pair symbols. Once a host access has waited 8 cycles for its
RAM, the input stage holds ``fft_ready`` low for one cycle, decided a cycle
ahead, and issues no pair in the cycle before, so the RAM is idle in the cycle
with ``fft_ready`` low and the access is performed in it. This never happens
while no host access waits. :doc:`interface` (Waiting for a RAM) gives the
rule at the ports.

Floorplan
---------

The layout follows the data flow from west to east. The FFT pins are at the
west end of a horizontal datapath channel in the south half, the soft-bit
pins at its east end, and the frame-control pins on the north edge above the
tone-map logic. Every SRAM faces its pins into the channel that reads it, so
no bus has to cross a macro.

The die is sized from the synthesized cell area with scan flops, plus 12% for
tie cells, port buffers, repair and the clock tree, and the SRAMs, at 49%
utilization of the core less the keep-out and a width 1.3 times the height.
Utilization counts standard cells without filler plus macros. For the
netlist of the sign-off build (``runs/03_signoff.rst``) this gives:

.. list-table:: Revision A outline
   :header-rows: 1

   * - item
     - value
   * - cell area with scan flops, synthesized
     - 614,956 um2
   * - SRAM area
     - 920,385 um2
   * - die
     - 2,112.00 x 1,625.40 um, ``die_area_um2`` 3,432,845
   * - routed cell area without filler
     - 712,471 um2, with the SRAMs 49.9% of the core less the keep-out
   * - core margin
     - 10.08 um
   * - keep-out
     - 264.00 um square, x 703.68 to 967.68, on the north edge, blocked for
       placement and for routing on Metal1 to TopMetal1

The rows, from south to north:

.. list-table:: Macro rows of revision A
   :header-rows: 1

   * - row
     - y (um)
     - contents
   * - south row
     - 11.3 to 231.1
     - ``u_chest_ram0`` (x 10 to 795) and ``u_robust_ram0`` (x 895 to
       1,580), mirrored so their pins face north, with the south pin window
       of 100 um between them
   * - datapath channel
     - 271.1 to 844.5
     - input stage, estimator, lane, combiner and packer
   * - inner row
     - 884.5 to 1,104.3
     - ``u_chest_ram1`` and ``u_robust_ram1`` over their south twins, pins
       facing south
   * - upper inner row
     - 1,126.4 to 1,317.8
     - ``u_tmap_ram2`` (x 10 to 427) and ``u_tmap_ram3`` (x 968 to 1,384),
       pins facing north
   * - tone-map channel
     - 1,317.8 to 1,421.3
     - frame control, slot lookup, tone-map reader and its read registers
   * - north row
     - 1,421.3 to 1,612.6
     - ``u_tmap_ram0`` and ``u_tmap_ram1``, pins facing south, with the FC
       pin window and the keep-out between them

Pin-side halos are 40 um and back-side halos 20 um. The register file and the
host bridge sit in the 100 um column between the west and east macros, above
the south pin window, which carries the host wires and the tone-map codes
between the north half and the channel.

.. list-table:: Pin windows
   :header-rows: 1

   * - edge
     - layers
     - ports
   * - west
     - Metal3
     - ``fft_*``, facing the input stage at the channel's west end
   * - east
     - Metal3
     - ``sb_*``, facing the packer at the channel's east end
   * - north
     - Metal2, Metal4
     - ``fc_*``, between ``u_tmap_ram0`` and the keep-out
   * - south
     - Metal2, Metal4
     - ``host_*``, clocks, resets and scan, in the south pin window

The keep-out is left to the chip's process monitor on every layer that the
block uses. Routing blockages on Metal1 to TopMetal1 cover the same square as
the placement blockage, so the block's signal routes, rails and Metal5 and
TopMetal1 straps all stay out of it. The monitor is a small group of the kit's
standard cells. It needs Metal1 for its rails, Metal2 and Metal3 for local
wiring, a via stack from the chip's TopMetal2 down through TopMetal1 for its
supply, and Metal2 to Metal4 for its wires out through the north edge, so no
layer below TopMetal2 can be shared. The four TopMetal1 straps that would
cross the square end 1.64 um (one TopMetal1 spacing) south of it, and the
abstract leaves the square open on all six layers. Signals between the FC
pins and the tone-map logic east of the square run round its south side,
through the tone-map channel.

Revision B gives up an east strip, so that its core less the keep-out is
revision A's times 49/55 at the same height. Its die is 1,888.32 x 1,625.40 um
(3.069 mm2), 223.68 um narrower than revision A's. Every macro, the keep-out and
every north, south and west pin keep revision A's coordinates, since all lie
west of revision B's east edge less 40 um (the easternmost macro ends at
x 1,580). East pins keep their order and layer and move with the edge.

From release 1.2 both revisions carry spare cells for fixes in metal alone:
groups of thirteen gates and a scan flop with their own tie cells, on a
180 um checkerboard over the rows, so that every flop has a group within
200 um (:doc:`eco`, Spare cells). They take about 1% of the standard-cell
area and leave the utilization targets above to the logic.

Floorplan of the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rxdm_2lane`` keeps the topology above and runs the same floorplan script,
with the settings of ``flow/rxdm_2lane.tcl``. The die is sized the same way
with 14% in place of 12%, since the part's spare groups are placed with the
design before the clock tree and add about 1.5% of the logic area. For the
part's frozen netlist (41,325 cells, 772,682 um2 of cells with scan flops)
this gives a revision A die of 2,233.44 x 1,719.90 um (3.841 mm2, aspect
1.30) and a 279.36 um keep-out at x 744.48 to 1,023.84 on the north edge.
Revision B is 1,996.80 um wide, 236.64 um narrower.

The two lanes hold about 20,000 cells, so they cannot sit in the stretch of
channel under the 785 um-wide estimate banks beside the input stage and the
estimator. Nothing ties them there: the estimate word crosses from the banks'
output registers through one more register stage in the input stage
(``d_h``), and the placer puts the lanes side by side east of the banks, under
the robust buffers, with the combiner by the robust buffers and the packer at
the east end by the soft-bit pins. The channel is 668 um high, against 573 um
on ``rxdm``. The window between the estimate banks and the robust buffers,
which carries the register port's wires and the tone-map and frame-control
wires between the north half and the channel, is 140 um wide on the part, so
``u_robust_ram0`` and ``u_robust_ram1`` span x 934.56 to 1,620.05. The first
global routes showed most of their overflow in a 100 um window
(``runs/11_two_lane_first.rst``).

.. list-table:: Macro rows of the two-lane part, revision A
   :header-rows: 1

   * - row
     - y (um)
     - contents
   * - south row
     - 11.3 to 231.1
     - ``u_chest_ram0`` (x 10 to 795) and ``u_robust_ram0`` (x 935 to
       1,620), with the 140 um south pin window between them
   * - datapath channel
     - 271.1 to 939.0
     - input stage and estimator under the banks, lanes and combiner
       under the robust buffers, packer to the east
   * - inner row
     - 979.0 to 1,198.8
     - ``u_chest_ram1`` and ``u_robust_ram1``
   * - upper inner row
     - 1,220.9 to 1,412.3
     - ``u_tmap_ram2`` (x 10 to 427) and ``u_tmap_ram3`` (x 1,024 to 1,440)
   * - north row
     - 1,515.8 to 1,707.1
     - ``u_tmap_ram0`` and ``u_tmap_ram1``, with the FC pins between
       ``u_tmap_ram0`` and the keep-out

The spare groups follow the rules of release 1.2 with a new mix: the
metal-only change of release 1.3 took about ten NAND2 and ten NOR2 and had to
spread over eight groups on revision A, so a group of the part has four of
each beside the other gates and the flop (18 cells and six tie cells).

Power grid
----------

Metal1 rails follow the cell rows. TopMetal1 straps, 4 um wide at a 120 um
pitch for each net, run north to south over the whole block and are its
supply pins, and the chip connects to them on TopMetal2. The rails join the
TopMetal1 straps through via stacks. Each SRAM has its supplies on upright
Metal4 pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS), so 2 um
Metal5 straps at a 30 um pitch cross every macro and join those pins to the
TopMetal1 straps. The Metal5 straps take about a fifth of the Metal5 tracks
over the macros and none elsewhere, so the buses that cross the macro rows
on Metal5 keep most of the layer.

Clocking
--------

``clk_core`` clocks everything but the host side of the register port, which
runs on ``clk_host``. The clock tree is built within the library's fanout
limit of 8. Each SRAM's clock pin must not arrive later than the registers
that capture its read data, because the read path leaves less than 1 ns after
the macro's clock-to-output of 6.5 ns. The flow moves an SRAM clock pin up
the tree where it would arrive late. The estimator, the lane, the combiner,
the packer's buffer entries and each settings bank have their own clock gate
behind ``rxdm_clock_gate``, and release 2.1 of the two-lane part adds the
gates of its power section. In scan shift ``scan_en`` opens every gate.
The tree aims at a slew of 92.5 ps at the registers, except on revision B
of release 2.2, where it aims at 123 ps with fewer and smaller buffers,
which keeps that revision's power under release 2.1's
(``runs/21_release_2_2_b_power.rst``).

The two clocks are asynchronous. ``clk_host`` may run at any frequency up to
50 MHz, at which the register port is timed, as long as it is at most twice the
``clk_core`` frequency. With ``clk_core`` at 117.5 MHz the 50 MHz limit is the
one that applies, and the ratio matters only for a ``clk_core`` below 25 MHz.
:doc:`host_port` gives the reason.

Power of the two-lane part
--------------------------

Release 2.1 lowers the power of ``rxdm_2lane`` and changes nothing that the
ports see. ``RELEASE`` reads ``0x00000021``, and every cycle figure of
:doc:`interface` is release 2.0's. Its sources are release 2.0's with three
more patches: ``two_lane/power_bench.patch`` (measurement marks, the idle
case and the unused-carrier cases, which run on 2.0 as well),
``two_lane/release_2_1_bench.patch`` (the bench's expected ``RELEASE``) and
``two_lane/rxdm_2lane_power.patch`` (the RTL). The layout runs release 2.0's
scripts, with 2.0's die fixed in ``flow/rxdm_2lane_power.tcl``
(``frozen_die_a``), so the outline, pins, grid and keep-out are 2.0's and the
chip swaps the views only.

Power is measured over three windows of the bench runs, which the bench
marks with ``FIGURE`` lines: the full-rate frames of the ``workload`` case,
its map loading, and a settled idle stretch of the ``host`` run with both
clocks running. Each window has its own power-only configuration in
``signoff/windows/`` for each revision of each release, so both releases are
measured on the same stimulus. The whole ``workload`` run, which sign-off's
own configuration takes, is half map loading and is reported beside them.

Release 2.0 spent 47.7 mW at full rate and 9.1 mW at idle on revision A
(``runs/13_power_2_0.rst``). At idle 1,110 flops on free-running clocks and
their clock branches took almost all of it. At full rate the registers that
load in every cycle whether or not their value is used, the multiplier
operands of unused carriers and the SRAM wrappers added to that. Each
change below is made where the power is spent.

.. list-table:: Changes of release 2.1
   :header-rows: 1
   :widths: 18 40 42

   * - unit
     - cause in release 2.0
     - change
   * - SRAM wrappers
     - The read-data register is loaded through a mux and clocked in every
       cycle. The macro's read enable (write enable on the robust buffers'
       write port) is held high while the port is disabled, which the
       macro's model charges 0.3 to 0.5 pJ a cycle.
     - The read-data register sits behind a gate keyed to the read, which
       also takes the mux off the SRAM read path. ``A_REN`` and ``B_WEN``
       follow the access.
   * - packer
     - The input and accumulator registers (288 flops and their count,
       rotation and mask) load in every cycle.
     - They load only with soft bits or drained sums arriving. Their gate is
       open during reset.
   * - input stage
     - The FFT input registers and pipeline stages A to D are clocked in
       every cycle. An unused carrier's data and estimate still reach the
       lanes' operands. A pair with both carriers unused reads its estimate.
     - The input registers load with a transfer, and stages A to D have a
       gate each (B to D open for payload pairs only). A carrier's operands
       load for a used code only. A pair with both carriers unused leaves its
       estimate bank disabled, and still holds the bank against the host as
       before, so the host's waits are unchanged.
   * - lanes
     - The equalizer products and the noise mantissa, the operands of the
       lane's multipliers, load for every valid carrier.
     - They load for a used carrier only. Tags, flags, counts and soft bits
       still load with valid, since lane 0 carries the pair's buffer bit,
       lane 1 the frame-last and symbol-last flags, and the packer relies on
       an unused carrier's soft bits being zero.
   * - frame control
     - The FC word is registered in every cycle, so the slot compare
       follows the port's fields.
     - The word loads only when accepted, and the lookup result only at the
       frame's start.
   * - tone-map reader
     - Its state registers are clocked in every cycle.
     - They are clocked while a frame starts, a read is asked for or
       returns, or a code is taken.
   * - host bridge
     - The captured bus and the read-data registers on both clocks are
       clocked in every cycle.
     - Each sits behind a gate keyed to its load.

Release 2.1 has 87 clock gates, 25 more than 2.0, and 97.6% of the flops sit
behind one (84.2% in 2.0). Each gate opens while its own unit holds valid
data or pending work, as the other gates do, and ``scan_en`` opens every
gate. Synthesis gives 40,129 instances with the eight SRAMs (40,121 cells
in sign-off's count), 1,196 fewer than 2.0, since a gated register needs no
load mux.

With these changes revision A takes 41.6 mW at full rate and 2.65 mW at
idle, with the SRAMs counted edge by edge, against 48.7 mW and 9.09 mW in
release 2.0 on the same windows: 14.6% less at full rate, and idle at 6.4%
of full rate (``runs/15_release_2_1.rst``, which gives revision B, the
figure that each change moved and the runs that made them).

Faster grade of the two-lane part
---------------------------------

Release 3.0 is the 133.3 MHz grade of ``rxdm_2lane``. It has release 2.1's
function, outline, pins, supply straps and keep-out, with ``clk_core`` at
7.5 ns at the slow corner, so it takes 266.7 M carriers/s. Both grades ship,
and a chip takes the one that matches its modem clock without a change to
its floorplan. ``RELEASE`` reads ``0x00000030``. The sources are release
2.1's with two more patches, ``two_lane/release_3_0_bench.patch`` (the bench
at 7.5 ns, its expected ``RELEASE`` and the grade's new cases) and
``two_lane/rxdm_2lane_fast.patch`` (the ``RELEASE`` value). The netlist is
synthesized again at 7.5 ns, and revision B is built from revision A's
netlist.

Both grades read the same mode files. ``constraints/rxdm_func.sdc`` and
``constraints/rxdm_shift.sdc`` take ``clk_core``'s period and the bound of
the crossing and reset ``set_max_delay`` from a grade's variable set,
``constraints/grade_117mhz.tcl`` or ``constraints/grade_133mhz.tcl``. The
grade's entry files ``constraints/rxdm_fast_func.sdc`` and
``constraints/rxdm_fast_shift.sdc`` read its set and then the mode file. The
scan-port budgets are a quarter of the period and follow it, and the other
port budgets keep their nanoseconds. With the 117.5 MHz set the mode files
resolve to exactly the constraints of release 2.1, so the earlier releases
rebuild unchanged.

Release 2.1's own layouts timed at 7.5 ns show where the time goes
(``runs/16_fast_baseline.rst``). Only SRAM reads miss, four endpoints of
``u_robust_ram1`` on revision A by up to 0.109 ns, and revision B passes.
Every logic class keeps slack with 2.1's netlist: lanes +0.138 ns, packer
+0.597 ns, combiner +0.601 ns, port-driven enables +0.510 ns (the worst
revision of each). The grade is therefore closed by the clock tree and by
synthesis at the new period, and its RTL adds no stage. The output buffer's
credit count and the combiner's forwarding stay as in release 2.1, and so do
every cycle figure of :doc:`interface`.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's read path holds the macro's clock-to-output of up to 6.59 ns, so
the macro's clock pin must lead the registers that take its read data. The
clock script moves each SRAM clock pin up the tree until it leads its read
registers by a planned lead, and a pin that overshoots its plan by more
than 0.25 ns gets a buffer of its own on the macro's branch. On revision B
a pin that is still short of its plan after its pulls has the buffer that
drives it sized up while its lead grows. Each macro's
plan is release 2.1's measured lead at that macro, plus its read path's
deficit at 7.5 ns, plus the 0.1 ns aim and 0.12 ns for the drift that
repair and routing cause, rounded up to 10 ps. The macros' input paths
(address, write data, enables) lose the increment, and they have the most
room of any class (+1.110 ns on A and +1.385 ns on B in the baseline).

.. list-table:: Planned SRAM leads at the slow corner (ns)
   :header-rows: 1

   * - macro
     - revision A
     - revision B
   * - ``u_chest_ram0``, ``u_chest_ram1``
     - 0.56, 0.50
     - 0.44, 0.46
   * - ``u_robust_ram0``, ``u_robust_ram1``
     - 0.54, 0.48
     - 0.53, 0.56
   * - ``u_tmap_ram0``, ``u_tmap_ram1``
     - 0.39, 0.44
     - 0.38, 0.36
   * - ``u_tmap_ram2``, ``u_tmap_ram3``
     - 0.43, 0.42
     - 0.60, 0.61

The clock report (``make clock-report``) gives each macro's planned and
measured lead at the slow and fast corners in both modes, and every clock
gate's insertion with that of its flops. It fails where a lead at the slow
corner falls below its plan less the 0.12 ns of drift.

The clock gates keep release 2.1's enables. The plan asked for enables
that come from a register or one level of logic, because an enable loses
the gate's insertion delay. In release 2.1 only 23 of the 87 enables are
that shallow, and the packer's buffer entries take up to 14 levels, but
every enable has at least 0.93 ns of slack at 7.5 ns, so retiming them would
change the control of every unit for no failing path. Three enables come
from ports and stay combinational, since registering them would halve the
output rate or capture a valid a cycle late: ``fft_valid`` at
``u_input.u_in_gate``, ``fc_valid`` at ``u_frame.u_word_gate`` and
``sb_ready`` at ``u_pack.u_output_gate``. Each port-to-enable path is timed
by sign-off with the gate's clock as the tree delivers it.

Libraries of the grade's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the standard cells with the flow platform's Liberty files.
The kit's newer files, which the 117.5 MHz releases use in their flow, give
many input pins a capacitance range whose upper end the timer takes for late
paths, and a lane path of release 2.1 read 0.32 ns slower with them than in
sign-off. The grade's flow reads the platform's files, so that its repair
aims at sign-off's figures.
