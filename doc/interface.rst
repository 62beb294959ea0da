Nairobi-RXDM interface
======================

This page gives what is seen at the ports and through the register port of
both parts, ``rxdm`` with one lane and ``rxdm_2lane`` with two. They have the
same ports and registers, and where their cycle figures differ the text names
the part. Release 2.1 of the two-lane part lowers its power and changes
nothing on this page but the value of ``RELEASE``: its twelve bench runs give
the same ``symbol_cycles`` (1,024) and ``fc_to_payload_cycles`` (1), the same
host-wait bound and the same ``fft_ready`` cases as release 2.0. Release 3.0
is the 133.3 MHz grade of the two-lane part, with ``clk_core`` at 7.5 ns. It
adds no pipeline stage, so every cycle figure on this page is release 2.1's
there too, and only ``RELEASE`` and the clock period differ. The function
behind it is in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``fft_valid``, ``fft_ready``
     - in, out
     - 1
     - clk_core
     - west
     - FFT beat handshake
   * - ``fft_data``
     - in
     - 48
     - clk_core
     - west
     - carrier ``2p``: I in 11:0, Q in 23:12; carrier ``2p+1``: I in 35:24,
       Q in 47:36; 12-bit two's complement
   * - ``fft_pair``
     - in
     - 10
     - clk_core
     - west
     - pair index ``p``
   * - ``fft_sym``
     - in
     - 2
     - clk_core
     - west
     - 0 preamble, 1 payload, 2 last payload, 3 other
   * - ``fc_valid``, ``fc_ready``
     - in, out
     - 1
     - clk_core
     - north
     - frame-control handshake
   * - ``fc_link_id``, ``fc_map_index``, ``fc_robust``
     - in
     - 12, 4, 2
     - clk_core
     - north
     - link ID, map index, robust code (0 off, 1 two copies, 2 four, 3 five)
   * - ``sb_valid``, ``sb_ready``
     - out, in
     - 1
     - clk_core
     - east
     - soft-bit beat handshake
   * - ``sb_data``
     - out
     - 144
     - clk_core
     - east
     - value ``i`` in bits ``6i+5:6i``
   * - ``sb_count``, ``sb_last``
     - out
     - 5, 1
     - clk_core
     - east
     - values in the beat (0 only for an empty frame), last beat of a frame
   * - ``host_req``, ``host_we``
     - in
     - 1
     - clk_host
     - south
     - four-phase request, write
   * - ``host_addr``, ``host_wdata``
     - in
     - 16, 32
     - clk_host
     - south
     - word address, write data
   * - ``host_ack``, ``host_rdata``
     - out
     - 1, 32
     - clk_host
     - south
     - acknowledge, read data
   * - ``clk_core``, ``clk_host``
     - in
     - 1
     -
     - south
     - core clock of 117.5 MHz (133.3 MHz in release 3.0), 50 MHz host
       clock, asynchronous to each other
   * - ``rst_core_n``, ``rst_host_n``
     - in
     - 1
     -
     - south
     - resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - scan shift enable, test mode (both 0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - south
     - eight clk_core chains (bits 7:0) and one clk_host chain (bit 8)

Register port
-------------

The host clock samples every host input and drives every host output from a
register. An access follows the four-phase protocol:

1. The host raises ``host_req`` with ``host_addr``, ``host_we`` and
   ``host_wdata`` valid. It must not raise it while ``host_ack`` is high.
2. The block performs the access and raises ``host_ack``. For a read,
   ``host_rdata`` is valid in the same cycle as ``host_ack`` and holds until
   ``host_ack`` falls.
3. The host drops ``host_req``. The block then drops ``host_ack``.

The block samples address, direction and write data once, when it forwards
the request to the core clock, so the host may change them after ``host_ack``
rises. With ``clk_host`` at 50 MHz and ``clk_core`` at its rated frequency, a
register access raises ``host_ack`` 4 or 5 ``clk_host`` cycles after the edge
that first samples ``host_req``, and a RAM access waits in addition for
an idle cycle of its RAM. :doc:`host_port` gives the crossing in detail.

Waiting for a RAM
~~~~~~~~~~~~~~~~~

The datapath goes first on the tone-map and estimate RAMs, so a host access to
a RAM waits for a cycle in which the datapath leaves it idle. A symbol of two or
more pairs alternates the two estimate banks, and the tone-map reader reads at
most four words back to back (at a frame start) and then one word for every
four pairs, so such traffic leaves a free cycle within a few cycles. Symbols of
one pair (``LAST_PAIR`` = 0) are different, because every pair lies in bank 0
and needs a map word of its own.

In the one-lane part a payload pair is issued only every second cycle, which
leaves every second cycle free on both RAMs. Preamble pairs are taken in every
cycle, however, and each one-pair preamble symbol writes bank 0. While the FFT
sends one-pair preamble symbols back to back, an access to ``0x2000`` or
``0x2001`` therefore waits until the FFT stops sending them. This part has no
bound on that wait, so software must not read or write bank 0 during such a
stream.

In the two-lane part payload pairs come in every cycle too, and a frame has no
length limit, so a long frame of one-pair symbols would hold off an access to
bank 0 or to the frame's tone-map RAM for the whole frame. The two-lane part
therefore bounds the wait:

* The register file counts the cycles in which a RAM access waits. After 8
  such cycles it raises a pause for one cycle.
* In the pause cycle the input stage issues no pair, the tone-map reader
  starts no read, and ``fft_ready`` is loaded with 0.
* In the next cycle ``fft_ready`` is low, no payload pair reads an estimate
  bank, no map word is read, and the access is granted after 9 cycles of
  waiting.
* In a stream of one-pair preamble symbols the estimator's writes of the pairs
  already taken still use bank 0, and the free cycle reaches it three cycles
  later, after 12 cycles of waiting.
* An access that still waits 8 cycles after a pause gets another pause.

The bound of 8 cycles lies above the reader's four back-to-back reads, so
traffic of symbols with two or more pairs never reaches it and never loses an
FFT cycle. A pause happens only while a host access waits, so the workload with
the decoder ready still takes a 2,048-carrier symbol in 1,024 cycles. Each
pause costs the FFT one cycle.

At the ports of the two-lane part a tone-map or estimate access raises
``host_ack`` at most 6 ``clk_host`` cycles plus 14 ``clk_core`` cycles (12 of
waiting and 2 for the read data) after the ``clk_host`` edge that first samples
``host_req``, unless a reset falls inside the access. The testbench checks this
for every RAM access. In the ``host`` run of
the sign-off of release 2.0, revision A (``runs/12_release_2_0.rst``) the longest took 200 ns against the limit of 239.1 ns,
with the access reading bank 0 during a frame of one-pair symbols. At the
133.3 MHz grade the same cycle counts give a limit of 225 ns.

Register map
------------

Addresses are word addresses. Reads of unmapped addresses return 0, and
writes to them are ignored. Both are acknowledged. Release 1.3 adds the
``RELEASE`` register and ``STATUS`` bit 4, so that firmware can tell which
release it runs on and learn that a length it wrote never took effect. In
earlier releases ``0x0002`` is unmapped and reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - ``0x0000``
     - ``STATUS``
     - read, write 1 to clear bits 4:0
     - 0 ``ERR_ORDER``, 1 ``ERR_NOFRAME``, 2 ``ERR_CODE``, 3 ``ERR_MISS``,
       4 ``ERR_REPLACED`` (from release 1.3): a ``LAST_PAIR`` write replaced
       a held value, 8 frame open (read only), 9 busy (read only): a pair, a
       sum or a beat is still inside the block, 10 length held (read only,
       from release 1.1): a value written to ``LAST_PAIR`` waits for a symbol
       boundary
     - 0
   * - ``0x0001``
     - ``LAST_PAIR``
     - read, write
     - 9:0 index of a symbol's last carrier pair, the value in effect; from
       release 1.1 a written value takes effect at the next symbol boundary,
       as described under `Symbol length changes`_
     - 1023
   * - ``0x0002``
     - ``RELEASE``
     - read only (from release 1.3)
     - 31:0 the release, ``0x000000MN`` in release M.N, for example
       ``0x00000014`` in release 1.4, ``0x00000022`` in the two-lane part's
       release 2.2 and ``0x00000031`` in its release 3.1
     - the release
   * - ``0x0010`` + ``i``, ``i`` = 0 to 15
     - ``SLOT``\ ``i``
     - read, write
     - 11:0 link ID, 15:12 map index, 18:16 tone map, 31 valid
     - 0
   * - ``0x0020`` + ``m``, ``m`` = 0 to 7
     - ``NOISE``\ ``m``
     - read, write
     - 7:0 mantissa ``M``, 12:8 shift ``E``, 27:16 robust length ``K``
     - 0
   * - ``0x1000`` + ``256 m`` + ``w``
     - tone map ``m``, word ``w``
     - read, write
     - carrier ``8w+j`` in bits ``4j+3:4j``
     - none
   * - ``0x2000`` + ``2p`` + ``c``
     - estimate of carrier ``2p+c``
     - read, write
     - 15:0 ``hI``, 31:16 ``hQ``
     - none

Unused bits read as 0. ``K`` above 2,048 is stored, and read back, as 2,048. A write to
``RELEASE`` is acknowledged and changes no register.

Symbol length changes
---------------------

From release 1.1 (functional ECO 1) the host may write ``LAST_PAIR`` at any
time. The write is acknowledged like any register write, but the value only
takes effect at a symbol boundary outside a frame, so a symbol in progress
always keeps the length it started with. In release 1.0 the register had to be
written while no frame was open and no preamble was in progress, and a write at
another time gave a symbol length that was not specified.

The input stage decides in every ``clk_core`` cycle whether the cycle is a
boundary. It is one when all of these hold:

* no frame is open (``STATUS`` bit 8 is 0), and the cycle is not the one
  right after an FC word was accepted, in which the tone-map reader loads
  ``LAST_PAIR`` for the new frame
* the last payload pair of the last frame has left the input queue, that is
  its tone-map codes have been taken
* the input stage either takes the last pair of a preamble symbol in this
  cycle, or takes no pair (a dropped pair is not taken) while the expected
  pair index is 0

A write performed in a boundary cycle takes effect at once, and the next pair
that the input stage takes is checked against the new value. A write performed
in any other cycle is held, and ``STATUS`` bit 10 reads 1. The held value takes
effect in the first boundary cycle, and bit 10 then reads 0. A read of
``LAST_PAIR`` returns the value in effect, never a held one. A second write
while a value is held replaces the held value. A write performed in the cycle
in which a held value would take effect wins, so the newest value takes effect
and the held one is dropped. A core reset sets ``LAST_PAIR`` to 1023 and
drops a held value.

This is the requested rule with three refinements, each for a reason at the
pipeline:

* The channel estimator does not read ``LAST_PAIR``. Every preamble pair
  carries its own symbol-last flag from the input stage to the estimator, so
  pairs of an earlier symbol that are still in the input queue or the
  estimator need not delay a change.
* The cycle that takes a symbol's last pair is itself a boundary. That pair is
  checked against the old value, and the pair after it already sees the new
  one.
* A frame ends for this rule when its last payload pair leaves the input
  queue, not when the input stage takes it. The tone-map reader fetches the
  codes of the pairs still queued with ``LAST_PAIR``, so a new value at the
  input would give them the wrong codes. The testbench shows this on a frame
  of one-pair symbols, whose last pairs get wrong soft bits when the
  condition is left out.

At the ports this gives the following, which the testbench relies on:

* A write whose ``host_req`` rises after the first pair of a preamble symbol
  outside a frame was accepted, and whose ``host_ack`` rises before the last
  pair of that symbol is accepted, takes effect for the next symbol.
* A write acknowledged before an FC word is accepted takes effect for that
  word's frame, and one whose request rises after the acceptance is held
  until the frame has drained.
* A write acknowledged while a frame is open is in effect by the time
  ``fc_ready`` rises with ``fc_valid`` low after the frame, because the input
  stage must be idle for that.
* If the FFT offers the first pair of a preamble at once after a frame's last
  pair, that pair is taken before the frame's last pair has left the queue.
  A value held over the frame then takes effect at the end of that preamble,
  provided the preamble has at least 11 pairs. For shorter symbols the ports
  do not show which symbol ends first after the queue has drained.
* A write performed between symbols shortly after a frame can be held while
  the frame's last pair leaves the queue. Software that changes the length
  right after a frame must read bit 10 as 0 before the FFT sends the next
  symbol, or that symbol may keep the old length.

An FC word is not accepted while the FFT pauses inside a preamble symbol.
The channel estimator holds the newest pair of that symbol, so the datapath
stays busy and ``fc_ready`` stays low until the symbol's last pair has been
taken, and a held value takes effect in that cycle. The FFT must therefore
finish a preamble symbol before it waits for an FC word to be accepted. An
FFT that holds a preamble symbol until ``fc_ready`` rises stops the block.
In the ``collide`` run none of six FC words offered during such a pause was
accepted before the FFT resumed, in the one-lane part and in the two-lane
part (the bench check of release 2.0's sign-off, ``runs/12_release_2_0.rst``).

From release 1.3 a write that drops a held value sets ``ERR_REPLACED``
(``STATUS`` bit 4). This happens for a write while a value is held, and for a
write in the cycle in which the held value would take effect. The bit is
sticky like bits 3:0, is cleared by writing 1 to it, and a core reset clears
it. A write while no value is held never sets it. For example, with
``LAST_PAIR`` at 127, a write of 40 and then a write of 50 inside one preamble
symbol leave bit 10 and bit 4 set until the end of the symbol. Then 50 takes
effect, bit 10 reads 0 and bit 4 stays set until software writes ``0x10`` to
``STATUS``.

How long a value waits
~~~~~~~~~~~~~~~~~~~~~~

A value written during a preamble symbol outside a frame waits for the rest of
that symbol, at most ``LAST_PAIR + 1`` pairs. The block takes a preamble pair
in every cycle, so a 2,048-carrier symbol holds a value for at most 1,024
cycles.

A value written during a frame waits for the frame's last payload pair, and
since a frame may hold any number of symbols this part has no bound. Once that
pair has been taken, up to nine pairs ahead of it leave the input queue at one
every two cycles with one lane, so with the decoder ready it leaves the queue
within 18 cycles. If the FFT has started a symbol by then, the value waits for
that symbol's end as well. With frames and preambles back to back and
2,048-carrier symbols, this is the worst case: a value held over a frame took
effect in the cycle that took the last pair of the next preamble, 1,034 cycles
after the cycle that took the frame's last pair, about ``LAST_PAIR + 11``
cycles. Both figures come from the rule check on the patched copy (``make
eco-rule-check``, folder ``build/checks/eco1/rule_check``): 18 cycles is the
longest drain in its runs with the decoder ready, and 1,034 cycles the wait in
its ``collide`` run. The testbench counts the same 1,034 cycles at the ports
between the two last pairs, in the ``collide`` run of sign-off run
``build/signoff/eco1_function``. An FC word is accepted only once the input
stage is idle, so a held value always takes effect before the next FC word is
accepted.

While the decoder holds ``sb_ready`` low, the frame's last pair may wait for
output credit, and the wait grows by that time.

The two-lane part issues a pair in every cycle, so the pairs ahead of the
frame's last pair leave the queue twice as fast, and the rules above hold
unchanged. In the ``collide`` run of release 2.0's sign-off (``runs/12_release_2_0.rst``) a
value held over a 2,048-carrier frame waited for the preamble after it, whose
last pair came 1,024 cycles (``LAST_PAIR + 1``) after the frame's last pair.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host access and datapath on one RAM in one cycle
     - the datapath goes first and the host access waits for an idle
       cycle; in the one-lane part the datapath never stalls for the host
   * - host access to a RAM that the datapath uses in every cycle, two-lane
       part
     - after 8 cycles of waiting ``fft_ready`` is low for one cycle, decided
       a cycle ahead, the RAM is idle in that cycle and the access is
       performed in it, as described under `Waiting for a RAM`_
   * - host write to a tone map that the open frame uses
     - a word that the reader fetches after the write has landed carries
       the new codes; which symbol first sees it is free, so maps should be
       loaded between frames
   * - host write to an estimate while a preamble writes the same pair
     - the order is free; the value left is either one
   * - host write to an estimate that the open frame's payload pairs read
     - a pair that reads the estimate after the write has landed uses the
       new value; which pair first sees it is free, so estimates should be
       written between frames
   * - host write to ``SLOT``, ``NOISE`` during a frame
     - applies from the next FC word on
   * - host write to ``LAST_PAIR`` during a frame or a preamble symbol
     - from release 1.1, held until the next symbol boundary outside a
       frame, with ``STATUS`` bit 10 set, as described under `Symbol length
       changes`_; in release 1.0 the length of the symbol in progress is not
       specified
   * - host write to ``LAST_PAIR`` while a value is held
     - the new value replaces the held one and waits for the same boundary,
       bit 10 stays set, and from release 1.3 ``ERR_REPLACED`` is set
   * - host write to ``LAST_PAIR`` in the cycle in which a held value takes
       effect
     - the written value takes effect in its place, the held value is
       dropped, and bit 10 reads 0
   * - host write to ``LAST_PAIR`` in the cycle in which a held value takes
       effect, release 1.3
     - ``ERR_REPLACED`` is set, because the held value never takes effect
   * - ``ERR_REPLACED`` set by a ``LAST_PAIR`` write and cleared by a write
       of 1 to ``STATUS`` bit 4 in one cycle, release 1.3
     - cannot occur, because both are register-port writes and the port
       carries one access at a time. If they did meet, the bit would stay
       set, as for bits 3:0.
   * - host write to ``LAST_PAIR`` as an FC word is accepted
     - a write performed up to the cycle of acceptance takes effect for the
       frame, a later one is held until the frame has drained; a read of
       ``LAST_PAIR`` during the frame gives the length it uses
   * - core reset while a ``LAST_PAIR`` value is held
     - the held value is dropped, ``LAST_PAIR`` reads 1023 and bit 10 reads 0
   * - host write to ``LAST_PAIR`` in the first cycle after a core reset
     - performed once the reset has passed the synchronizer, like any access,
       and takes effect at once, because no frame is open and the expected
       index is 0; it is held only if the FFT has started a preamble symbol
       before the write lands
   * - host write 1 to a ``STATUS`` bit in the cycle in which its error
       recurs
     - the bit stays set
   * - host access during a core reset
     - waits, and is performed after the reset ends
   * - core reset after the core performed an access, before ``host_ack``
       rose
     - if ``host_ack`` rises within three ``clk_host`` cycles of the reset,
       it may acknowledge the access performed before the reset, with its
       read data; otherwise the access is performed again after the reset,
       a write then lands in the reset registers, and a read returns the
       value after the reset
   * - core reset while ``host_ack`` is high
     - ``host_ack`` and ``host_rdata`` hold until ``host_req`` falls
   * - host reset during an access
     - a started write completes as requested; ``host_ack`` stays low;
       the next request is forwarded only after the old access has ended
   * - FC word while a frame is open or draining
     - waits on ``fc_ready``
   * - payload pair while no frame is open
     - accepted and dropped, ``ERR_NOFRAME``
