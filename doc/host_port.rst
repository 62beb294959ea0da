Register port crossing and resets
=================================

The register port runs on ``clk_host`` and the registers it reaches run on
``clk_core``. The bridge (``rxdm_host_bridge``) carries each access across as
a level handshake, with one request level going in and two levels coming back.
Address, direction and write data travel beside the request as a held bus,
and the read data travels beside the acknowledge.

Handshake
---------

When ``host_req`` is high, the bridge is idle and the core shows itself idle,
the bridge loads ``host_addr``, ``host_we`` and ``host_wdata`` into its held
registers and raises the request level in the same ``clk_host`` cycle. The held
registers have no reset and load at no other time. The request level passes a
two-flop synchronizer into ``clk_core``. Once it is seen there and the core side
is idle, the core captures the held bus into its own registers and starts the
access on the register file.

The register file finishes a register access one ``clk_core`` cycle after it
starts. A RAM access waits for an idle cycle on its RAM, and its read data
comes two cycles after the grant. When the access is done, the core loads the
read data into a register and raises its acknowledge level in the same cycle.
The acknowledge passes a two-flop synchronizer into ``clk_host``. When the
bridge sees it, it raises ``host_ack``, loads ``host_rdata`` from the core's
read data register and drops the request level. ``host_ack`` falls in the cycle
after ``host_req`` falls.

The core drops the acknowledge once it sees the request low. A third level,
*engaged*, is high from the start of an access until a cycle after its
acknowledge has fallen. A new request is forwarded only while the synchronized
engaged level is low, so an acknowledge still on its way from an earlier
access is never taken for the new one.

With ``clk_host`` at 50 MHz and ``clk_core`` at its rated frequency, a register
access raises ``host_ack`` 4 or 5 ``clk_host`` cycles after the edge that first
samples ``host_req``, and the next request can be forwarded 7 or 8 cycles after
that edge.

Both buses are stable across their crossing. The held bus changes only at a
forward, and a forward needs the core to be idle with the request level low.
The core captures the bus two or three ``clk_core`` cycles after the request
level rises. The read data changes only when an access finishes, and the
bridge samples it at least two ``clk_host`` cycles after the acknowledge rose.
Every path between the two clocks is constrained with a maximum delay of
8.5 ns that ignores clock latency, and hold is not checked on these paths.

.. list-table:: Synchronizers
   :header-rows: 1

   * - instance
     - signal
     - from
     - to
     - stages
     - reset
   * - ``u_request_sync``
     - request level
     - ``clk_host``
     - ``clk_core``
     - 2
     - core reset
   * - ``u_acknowledge_sync``
     - acknowledge level
     - ``clk_core``
     - ``clk_host``
     - 2
     - none
   * - ``u_engaged_sync``
     - engaged level
     - ``clk_core``
     - ``clk_host``
     - 2
     - none
   * - ``u_core_reset_sync``
     - ``rst_core_n`` pin
     - asynchronous
     - ``clk_host``
     - 2
     - none
   * - ``rxdm_reset_sync``, one in each domain
     - ``rst_core_n``, ``rst_host_n``
     - asynchronous
     - own clock
     - 2, on release only
     - its own pin

The three synchronizers into ``clk_host`` have no reset. After a host reset
they show the core's real levels at once, never a reset value that could pass
for idle. In test mode the two reset synchronizers are bypassed, so every reset
in the bridge comes straight from its pin and all of its flops are ordinary
scan flops.

.. list-table:: Crossing buses
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
     - loaded when
   * - held address, direction, write data
     - 49
     - ``clk_host``
     - ``clk_core``
     - the core starts an access
   * - read data
     - 32
     - ``clk_core``
     - ``clk_host``
     - ``host_ack`` rises

Core reset alone
----------------

A core reset clears the core side of the bridge, the register file and every
setting. The ``clk_host`` side keeps running, and it watches ``rst_core_n``
through its own two-flop synchronizer, so that both the assertion and the
release reach it as clean levels.

The bridge sees the acknowledge and the core reset through synchronizers of
equal length, so every decision compares what one ``clk_host`` edge saw of
both. An acknowledge is delivered only if that edge saw it without the reset.
Such an acknowledge belongs to an access that finished before the reset, and
its read data register is not reset, so ``host_rdata`` is that access's data.
This sets what "before the core reset" means at the port. ``host_ack`` can
still rise up to three ``clk_host`` cycles (60 ns) after ``rst_core_n`` falls,
and it then carries the result of the access performed before the reset.

An acknowledge that the bridge has not delivered is dropped. The request level
stays high, so after the core reset has been released the core sees it, captures
the unchanged held bus and performs the access again. A write then lands in the
reset registers, and a read returns the value after the reset. A request that
arrives during a core reset waits in the same way. An acknowledge already on
``host_ack`` is held, together with ``host_rdata``, until ``host_req`` falls.

A core reset shorter than three ``clk_host`` cycles (60 ns) can end before the
``clk_host`` side has seen it, and the core can restart while the request level
is still high. An access whose acknowledge was already on its way is then
acknowledged with its result from before the reset and may also be performed
once more after it. The host still gets exactly one acknowledge.

Host reset alone
----------------

A host reset drops the request level and holds ``host_ack`` low. The held
registers keep their contents, and they cannot load again before the host
side has come out of reset, because the core may still be capturing them for
the request that the reset cut short. The core and the datapath are not
disturbed.

An access that the core has already started is finished, and a write lands
exactly as requested. If the core sees the request level fall while the
access runs, it does not raise the acknowledge at the end. A request
forwarded after the reset can therefore never take the old access's
acknowledge. If the access had already finished, the core drops its
acknowledge when it sees the request low.

After the reset, the bridge forwards a new request only once the synchronized
engaged level is low, that is once the core has finished the old access and
removed its acknowledge. A host reset needs no minimum width. The request
level stays low for at least two ``clk_host`` cycles, because the reset
synchronizer holds the bridge that long after the pin is released, and two
``clk_host`` cycles are longer than one ``clk_core`` cycle, so the core always
sees the drop.

Clock ratio
-----------

The bridge needs no fixed relation between the two clocks, and ``clk_host``
may run as slowly as the system needs, because every level of the handshake is
held until the other side has answered. The one limit is at the top:
``clk_host`` must not run faster than twice ``clk_core``. The core has to see
the request level fall after a host reset, so that it withholds or drops the
acknowledge of the access that the reset cut short. That low lasts at least two ``clk_host``
cycles, which covers a full ``clk_core`` cycle only up to this ratio.

The engaged level covers the whole access, not only its start and its
acknowledge. A host reset just before the core finishes an access leaves an
acknowledge on its way to the host side, and when ``clk_host`` is close to
``clk_core`` or faster, the host side could otherwise forward a new request
before it sees that acknowledge. The testbench checks host resets at the edge
of the range, with ``clk_host`` at 50 MHz and ``clk_core`` slowed to about
25 MHz.
