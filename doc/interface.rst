Nairobi-RXDM interface
======================

This page gives what is seen at the ports of ``rxdm`` and through its
register port, for ``LANES = 2``. The function behind it is in :doc:`spec`.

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
     - 117.5 MHz core clock, 50 MHz host clock, asynchronous to each other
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
rises. A register access raises ``host_ack`` 4 or 5 ``clk_host`` cycles after
the edge that first samples ``host_req``, and a RAM access waits in addition for
an idle cycle of its RAM. :doc:`host_port` gives the crossing in detail.

Register map
------------

Addresses are word addresses. Reads of unmapped addresses return 0, and
writes to them are ignored. Both are acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - ``0x0000``
     - ``STATUS``
     - read, write 1 to clear bits 3:0
     - 0 ``ERR_ORDER``, 1 ``ERR_NOFRAME``, 2 ``ERR_CODE``, 3 ``ERR_MISS``,
       8 frame open (read only), 9 busy (read only): a pair, a sum or a beat is
       still inside the block
     - 0
   * - ``0x0001``
     - ``LAST_PAIR``
     - read, write
     - 9:0 index of a symbol's last carrier pair
     - 1023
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

Unused bits read as 0. ``K`` above 2,048 is taken as 2,048.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host access and datapath on one RAM in one cycle
     - the datapath goes first and the host access waits for an idle
       cycle; the datapath never stalls for the host
   * - host write to a tone map that the open frame uses
     - a word that the reader fetches after the write has landed carries
       the new codes; which symbol first sees it is free, so maps should be
       loaded between frames
   * - host write to an estimate while a preamble writes the same pair
     - the order is free; the value left is either one
   * - host write to ``SLOT``, ``NOISE`` during a frame
     - applies from the next FC word on
   * - host write to ``LAST_PAIR`` during a frame or preamble
     - the length of the symbol in progress is not specified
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
