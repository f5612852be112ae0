==========================
frgw ports and registers
==========================

``frgw`` joins the two channels of one FlexRay cluster to the Ethernet
switch. Each channel has its own RxD, TxD and TxEN pins on clk_pe. PDUs
pass to and from the switch on two 32-bit valid/ready ports on clk_core,
and the host configures the block, writes its routing table and reads its
log through an AXI4-Lite slave on clk_cfg. ``DEADLINE_ENTRIES`` is 16 in
this design, and ``VERSION[23:16]`` gives it, so software and testbench
read it there.

This is release 1.4. Release 1.2 differs from release 1.1 only in the
PDU-dropped interrupt (``IRQ_STATUS[4]`` and ``IRQ_ENABLE[4]``, which read
0 in 1.1) and in ``VERSION[15:0]``, which reads 0x0002 (0x0001 in 1.1).
Release 1.4 keeps the ports and registers of 1.2, ``VERSION`` included, and
repairs three outcomes of the deadline unit and the transmit path: a PDU
whose target cycle has passed is retired missed however late it is
committed (section Deadline unit), fetching follows the channel enables
applied at the last ``CFG_LOAD`` (section Transmit fetch), and a PDU counts
and logs as transmitted only when its frame went out whole (section
Transmission).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 10 46

   * - port
     - dir
     - width
     - clock
     - in reset
     - function
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 120 MHz core clock, south edge
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - 60 MHz, clk_core divided by 2, rising edges aligned, south edge
   * - ``clk_pe``
     - in
     - 1
     -
     -
     - 80 MHz bus oscillator, asynchronous, west edge
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 25 MHz, scan shift only, south edge
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_pe_n``
     - in
     - 1
     - async
     -
     - domain resets, active low, south edge
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     -
     - 0 in functional mode, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     -
     - chain outputs (0 in functional mode before stitching)
   * - ``fab_in_data``
     - in
     - 32
     - clk_core
     -
     - ingress word
   * - ``fab_in_last``
     - in
     - 1
     - clk_core
     -
     - last word of an ingress PDU
   * - ``fab_in_valid``
     - in
     - 1
     - clk_core
     -
     - ingress word valid
   * - ``fab_in_ready``
     - out
     - 1
     - clk_core
     - 0
     - ingress word taken, from a register
   * - ``fab_out_data``
     - out
     - 32
     - clk_core
     -
     - egress word, from a register
   * - ``fab_out_last``
     - out
     - 1
     - clk_core
     -
     - last word of an egress PDU, from a register
   * - ``fab_out_valid``
     - out
     - 1
     - clk_core
     - 0
     - egress word valid, from a register
   * - ``fab_out_ready``
     - in
     - 1
     - clk_core
     -
     - egress word taken, not registered
   * - ``s_axi_awaddr``
     - in
     - 16
     - clk_cfg
     -
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - clk_cfg
     - ready 0
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_cfg
     -
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_cfg
     -
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - clk_cfg
     - ready 0
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - clk_cfg
     -
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - clk_cfg
     - valid 0
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - clk_cfg
     -
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - clk_cfg
     - ready 0
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_cfg
     -
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - clk_cfg
     -
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - clk_cfg
     - valid 0
     - read data handshake
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - 0
     - level interrupt, active high
   * - ``fr_a_rxd``, ``fr_b_rxd``
     - in
     - 1
     - clk_pe
     -
     - bus receive data, two-flop synchronizer first
   * - ``fr_a_txd``, ``fr_b_txd``
     - out
     - 1
     - clk_pe
     - 1
     - bus transmit data, from a register, idle 1
   * - ``fr_a_txen_n``, ``fr_b_txen_n``
     - out
     - 1
     - clk_pe
     - 1
     - transmit enable, active low, from a register

Every fabric and bus-driver port is registered next to its pin with no logic
between pin and register. The one exception is ``fab_out_ready``, which
advances the egress output buffer directly. The "in reset" column holds while
the domain behind the port is in reset, so no port takes a transfer then.

Register map
============

The AXI4-Lite slave runs on clk_cfg with a 16-bit byte address and 32-bit
data. Addresses are word aligned and bits [1:0] are ignored. ``wstrb`` is
honoured on the storage registers (``CFG0`` to ``CFG7``, ``ROUTE_LO``,
``ROUTE_HI``, ``CORE_CTRL``, ``FETCH_LEAD``, ``LOG_RPTR``, ``IRQ_ENABLE`` and
the clear bits of ``IRQ_STATUS``) and on the memory windows. A register of
one byte needs ``wstrb[0]``. The command registers (``CFG_LOAD``,
``POC_CMD``, ``COUNTER_CLEAR``, ``ROUTE_CMD``) act on every write whatever
its ``wstrb``. Write-only registers read 0, and a write to a read-only
register is ignored with OKAY. An unmapped address reads 0 and ignores a
write, both with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - block identifier
   * - 0x0004
     - ``VERSION``
     - RO
     - version and deadline size
   * - 0x0010 to 0x002C
     - ``CFG0`` to ``CFG7``
     - RW
     - protocol core configuration
   * - 0x0030
     - ``CFG_LOAD``
     - WO
     - transfer CFG0 to CFG7 to the protocol core
   * - 0x0034
     - ``POC_CMD``
     - WO
     - POC command
   * - 0x0038
     - ``XFER_STATUS``
     - RO
     - transfer state
   * - 0x0040
     - ``POC_STATUS``
     - RO
     - protocol core status
   * - 0x0044
     - ``TIME``
     - RO
     - core-side time snapshot
   * - 0x0048
     - ``SLOTS``
     - RO
     - slot counters and segment
   * - 0x0050
     - ``CORE_CTRL``
     - RW
     - routing, ingress and egress enables
   * - 0x0054
     - ``FETCH_LEAD``
     - RW
     - transmit fetch point
   * - 0x0058
     - ``COUNTER_CLEAR``
     - WO
     - clear all counters
   * - 0x0060, 0x0064
     - ``ROUTE_LO``, ``ROUTE_HI``
     - RW
     - route staging register
   * - 0x0068
     - ``ROUTE_CMD``
     - WO
     - routing table read or write
   * - 0x006C
     - ``ROUTE_STATUS``
     - RO
     - routing table access busy
   * - 0x0070, 0x0074
     - ``ROUTE_RD_LO``, ``ROUTE_RD_HI``
     - RO
     - routing table read result
   * - 0x0080
     - ``LOG_WPTR``
     - RO
     - log write index
   * - 0x0084
     - ``LOG_RPTR``
     - RW
     - host log read index
   * - 0x0088
     - ``DEADLINE_USED``
     - RO
     - deadline entries in use
   * - 0x008C
     - ``LATENCY``
     - RO
     - latency monitor
   * - 0x0090
     - ``IRQ_STATUS``
     - RO, W1C
     - interrupt sources
   * - 0x0094
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables
   * - 0x00A0 to 0x00FC
     - counters 0 to 23
     - RO
     - event counters
   * - 0x1000 to 0x17FC
     - ``RXBUF_A``
     - RW
     - receive buffer A, word i at 0x1000 + 4i
   * - 0x1800 to 0x1FFC
     - ``RXBUF_B``
     - RW
     - receive buffer B
   * - 0x2000 to 0x27FC
     - ``TXBUF_A``
     - RW
     - transmit buffer A
   * - 0x2800 to 0x2FFC
     - ``TXBUF_B``
     - RW
     - transmit buffer B
   * - 0x3000 to 0x33FC
     - ``TSTAMP``
     - RO
     - log word i at 0x3000 + 4i, writes ignored with OKAY

Registers
---------

Bits not listed read 0 and ignore writes. The reset value is taken by a
reset of clk_cfg unless the table says otherwise.

ID (0x0000)

=======  ===========  ======  ==========
bits     field        access  reset
=======  ===========  ======  ==========
31:0     identifier   RO      0x46524757
=======  ===========  ======  ==========

VERSION (0x0004)

=======  ==================  ======  ======
bits     field               access  reset
=======  ==================  ======  ======
15:0     version             RO      0x0002
23:16    DEADLINE_ENTRIES    RO      0x10
=======  ==================  ======  ======

The version is 0x0002 from release 1.2 on and read 0x0001 in 1.1.

CFG0 (0x0010)

=======  ======================================  ======  =====
bits     field                                   access  reset
=======  ======================================  ======  =====
7:0      microticks per macrotick                RW      80
11:8     TSS length in bits (3 to 15)            RW      5
25:16    static slot length in macroticks        RW      0
31:26    action point offset in macroticks       RW      0
=======  ======================================  ======  =====

CFG1 (0x0014)

=======  ================================================  ======  =====
bits     field                                             access  reset
=======  ================================================  ======  =====
10:0     number of static slots                            RW      0
22:16    static payload length of null and sync frames     RW      0
=======  ================================================  ======  =====

The static payload length counts 2-byte words.

CFG2 (0x0018)

=======  ==================================================  ======  =====
bits     field                                               access  reset
=======  ==================================================  ======  =====
12:0     number of minislots                                 RW      0
21:16    minislot length in macroticks                       RW      0
26:22    minislot action point offset in macroticks          RW      0
=======  ==================================================  ======  =====

CFG3 (0x001C)

=======  ==========================================  ======  =====
bits     field                                       access  reset
=======  ==========================================  ======  =====
13:0     macroticks per cycle                        RW      0
25:16    symbol window length in macroticks          RW      0
=======  ==========================================  ======  =====

The network idle time is the cycle less the static segment, the dynamic
segment and the symbol window.

CFG4 (0x0020)

=======  ===========================================  ======  =====
bits     field                                        access  reset
=======  ===========================================  ======  =====
10:0     key slot ID, 0 for none                      RW      0
16       key slot sends sync frames                   RW      0
17       key slot sends startup frames (coldstarter)  RW      0
18       channel A enabled                            RW      0
19       channel B enabled                            RW      0
=======  ===========================================  ======  =====

CFG5 (0x0024)

=======  ====================================  ======  =====
bits     field                                 access  reset
=======  ====================================  ======  =====
15:0     listen timeout in macroticks          RW      0
20:16    coldstart attempts                    RW      0
=======  ====================================  ======  =====

CFG6 (0x0028)

=======  ==============================================  ======  =====
bits     field                                           access  reset
=======  ==============================================  ======  =====
7:0      maximum offset correction in microticks         RW      0
15:8     decoding correction in microticks               RW      0
=======  ==============================================  ======  =====

CFG7 (0x002C) is reserved and reads 0.

The protocol core uses CFG0 to CFG6 only after ``CFG_LOAD`` and only in POC
config. The transmit schedulers read CFG0 to CFG3 directly, so the host
writes them only while the POC is not in normal active, or, after a reset
of clk_cfg alone, with the values that the protocol core applied. They
take the channel enables of CFG4 as the protocol core applied them, so a
write of CFG4 without a load, or its reset with clk_cfg, leaves fetching
alone.

CFG_LOAD (0x0030)

=======  ===========  ======  =====
bits     field        access  reset
=======  ===========  ======  =====
31:0     any value    WO      0
=======  ===========  ======  =====

A write copies CFG0 to CFG7 into the transfer holding register and starts
the transfer to the protocol core. ``XFER_STATUS[0]`` is 1 until the
handshake has completed (about 140 ns). A write while the transfer is busy
answers SLVERR and transfers nothing. The protocol core applies the words
only in POC config (state 1). ``XFER_STATUS[2]`` is set at the write when
``POC_STATUS[3:0]`` did not show config then, so the host waits for config
before it writes ``CFG_LOAD``.

POC_CMD (0x0034)

=======  =============  ======  =====
bits     field          access  reset
=======  =============  ======  =====
3:0      command code   WO      0
=======  =============  ======  =====

A write sends the command to the protocol core. ``XFER_STATUS[1]`` is 1
until the handshake has completed, and a write while it is busy answers
SLVERR and sends nothing. During a reset of clk_pe both transfers read busy,
so ``CFG_LOAD`` and ``POC_CMD`` answer SLVERR then. The specification,
section Resets, gives the edge at which they read idle again.

====  =================  =====================================================
code  command            effect
====  =================  =====================================================
0     no-op              none
1     CONFIG             default config, ready or halt to config
2     READY              config to ready, configuration latched
3     RUN                ready to startup
4     HALT               any state to halt (at once in this design)
5     FREEZE             any state to halt at once
6     CLEAR_TMR          clears the TMR mismatch flag and count
7     ALLOW_COLDSTART    accepted, no effect
8-15  (none)             ignored
====  =================  =====================================================

A command that is not allowed in the current state is ignored.

XFER_STATUS (0x0038)

=======  =========================================  ======  =====
bits     field                                      access  reset
=======  =========================================  ======  =====
0        configuration transfer busy                RO      0
1        command transfer busy                      RO      0
2        last configuration ignored (not config)    RO      0
=======  =========================================  ======  =====

POC_STATUS (0x0040)

=======  =========================================  ======  =====
bits     field                                      access  reset
=======  =========================================  ======  =====
3:0      POC state                                  RO      0
4        TMR mismatch, sticky                       RO      0
12:5     TMR mismatch count, saturating             RO      0
18:13    cycle count                                RO      0
19       normal active reached by coldstart         RO      0
20       normal active reached by integration       RO      0
21       last configuration load ignored            RO      0
=======  =========================================  ======  =====

Bits 19 and 20 clear at ``RUN``. Bit 21 is set by a configuration that
arrives outside POC config and cleared by one that is applied. ``CLEAR_TMR``
clears bits 4 and 12:5 and wins over a disagreement in the same cycle. A
single upset of one copy counts exactly once.

POC state codes: 0 default config, 1 config, 2 ready, 3 wakeup (unused),
4 startup (coldstart listen, coldstart or integration), 5 normal active,
6 normal passive, 7 halt. The word is brought over from clk_pe, so it lags
the protocol core by a few clk_cfg cycles. A reset of clk_pe or of clk_cfg
returns it to 0.

TIME (0x0044)

=======  ==============================  ======  =====
bits     field                           access  reset
=======  ==============================  ======  =====
5:0      cycle count                     RO      0
19:6     macrotick in the cycle          RO      0
20       snapshot valid                  RO      0
=======  ==============================  ======  =====

The value is the core-side snapshot. Bit 20 is 0 after a reset of clk_core
or clk_pe until the first snapshot arrives.

SLOTS (0x0048)

=======  ==============================================  ======  =====
bits     field                                           access  reset
=======  ==============================================  ======  =====
10:0     slot counter A                                  RO      0
26:16    slot counter B                                  RO      0
29:28    segment: 0 static, 1 dynamic, 2 symbol, 3 NIT   RO      0
31       POC in normal active                            RO      0
=======  ==============================================  ======  =====

Like ``TIME``, it reads 0 after a reset of clk_core or clk_pe until the
first snapshot arrives, and both slot counters then read 1 until the
schedule runs.

CORE_CTRL (0x0050)

=======  ========================  ======  =====
bits     field                     access  reset
=======  ========================  ======  =====
0        routing enable            RW      0
1        fabric ingress enable     RW      0
2        fabric egress enable      RW      0
=======  ========================  ======  =====

All enables reset to 0, because the routing table holds random data until
the host has written every set. With bit 0 clear the rx writers free every
frame without a lookup and count it unrouted. With bit 1 clear
``fab_in_ready`` stays 0. With bit 2 clear fabric-bound frames are counted
unrouted and freed.

FETCH_LEAD (0x0054)

=======  ==============================================  ======  =====
bits     field                                           access  reset
=======  ==============================================  ======  =====
7:0      macroticks before the action point of a         RW      4
         static slot at which it is fetched
=======  ==============================================  ======  =====

A write of 0 is stored as 1.

COUNTER_CLEAR (0x0058)

=======  =======================  ======  =====
bits     field                    access  reset
=======  =======================  ======  =====
0        1 clears every counter   WO      0
=======  =======================  ======  =====

ROUTE_LO (0x0060) and ROUTE_HI (0x0064)

=======  ================================  ======  =====
bits     field                             access  reset
=======  ================================  ======  =====
31:0     staging bits 31:0 (63:32 in HI)   RW      0
=======  ================================  ======  =====

ROUTE_CMD (0x0068)

=======  ================================================  ======  =====
bits     field                                             access  reset
=======  ================================================  ======  =====
7:0      set                                               WO      0
8        way                                               WO      0
9        1 writes the staging register to (way, set),      WO      0
         0 reads (way, set) into ROUTE_RD
=======  ================================================  ======  =====

The command takes ``{ROUTE_HI, ROUTE_LO}`` as they are at the write and
writes them as one 64-bit word with a full mask. The write response comes
after the routing SRAM access has been done, so a write entry is in the
table, and a read entry is in ``ROUTE_RD_LO`` and ``ROUTE_RD_HI``, when
``bvalid`` rises. While the core clear is asserted the write answers SLVERR
and nothing is done.

ROUTE_STATUS (0x006C)

=======  ======  ======  =====
bits     field   access  reset
=======  ======  ======  =====
0        busy    RO      0
=======  ======  ======  =====

Because ``ROUTE_CMD`` answers only when its access is done, the host always
reads 0 here.

ROUTE_RD_LO (0x0070) and ROUTE_RD_HI (0x0074)

=======  ======================================  ======  =====
bits     field                                   access  reset
=======  ======================================  ======  =====
31:0     read entry bits 31:0 (63:32 in HI)      RO      0
=======  ======================================  ======  =====

LOG_WPTR (0x0080)

=======  =========================================  ======  ======================
bits     field                                      access  reset
=======  =========================================  ======  ======================
7:0      next log write index                       RO      0 (reset of clk_core)
8        wrapped at least once                      RO      0 (reset of clk_core)
=======  =========================================  ======  ======================

LOG_RPTR (0x0084)

=======  ============================  ======  =====
bits     field                         access  reset
=======  ============================  ======  =====
7:0      host read index               RW      0
=======  ============================  ======  =====

The log is pending (``IRQ_STATUS[0]``) while ``LOG_WPTR[7:0]`` differs from
``LOG_RPTR``. The host reads words from ``LOG_RPTR`` up to the one before
``LOG_WPTR`` and then writes ``LOG_RPTR``. Nothing stops the deadline unit
from overwriting a word that the host has not read. After a reset of
clk_core the host writes ``LOG_RPTR`` to 0.

DEADLINE_USED (0x0088)

=======  ======================  ======  ======================
bits     field                   access  reset
=======  ======================  ======  ======================
7:0      entries not free        RO      0 (reset of clk_core)
=======  ======================  ======  ======================

The count follows claims and retires two clk_core cycles late.

LATENCY (0x008C)

=======  ==========================================  ======  ======================
bits     field                                       access  reset
=======  ==========================================  ======  ======================
7:0      rx_to_tx of the most recently copied PDU    RO      0 (reset of clk_core)
15:8     copy of the most recently copied PDU        RO      0 (reset of clk_core)
=======  ==========================================  ======  ======================

Both fields are updated at the commit of each copied PDU. rx_to_tx counts
the cycles from the first cycle its copy job is offered (the cycle of its
last receive-buffer write, unless the job waited behind another) to the
first cycle its deadline entry is pending, both included. copy counts the
cycles from the copy's first read request to its last write grant, both
included. Both saturate at 255. For a 64-word PDU without contention the
limits are 70 and 66, and the plan is 68 and 66.

IRQ_STATUS (0x0090)

=======  ===========================================  ======  =====
bits     field                                        access  reset
=======  ===========================================  ======  =====
0        log pending (level)                          RO      0
1        TMR mismatch (level of POC_STATUS[4])        RO      0
2        POC state changed (sticky)                   W1C     0
3        retired-missed counter nonzero (level)       RO      0
4        PDU dropped (sticky)                         W1C     0
=======  ===========================================  ======  =====

IRQ_ENABLE (0x0094)

=======  ==============================  ======  =====
bits     field                           access  reset
=======  ==============================  ======  =====
4:0      enable of IRQ_STATUS bit i      RW      0
=======  ==============================  ======  =====

``irq`` is a register holding the OR of ``IRQ_STATUS & IRQ_ENABLE``, one
clk_cfg cycle after the status. Bit 2 is set in any cycle in which the POC
state of ``POC_STATUS`` differs from the cycle before, and a change in the
cycle of a clearing write leaves it set. After a reset of clk_cfg or clk_pe
the status restarts from 0, so bit 2 is set once when the first status
arrives, unless the POC is in default config.

A write of 1 to bit 2 or bit 4 clears that bit and needs ``wstrb[0]``. One
write can clear both. Writes to bits 0, 1 and 3 are ignored. Bit 4 is
described in section PDU-dropped interrupt below. In release 1.1 bit 4 and
``IRQ_ENABLE[4]`` read 0 and ignored writes.

Counters
--------

Each counter is 16 bits, saturates at 0xFFFF and sits at 0x00A0 + 4k in
bits [15:0]. All are cleared by ``COUNTER_CLEAR`` and by a reset of
clk_core. A reset of clk_cfg alone leaves them.

==  ===================================================================
k   event
==  ===================================================================
0   rx frames A (status ok)
1   rx frames B
2   rx errors A (status not ok)
3   rx errors B
4   route miss, bus origin
5   ingress miss, fabric origin
6   copy drop, oversize (words above buffer size, or size 0)
7   copy drop, buffer busy
8   copy drop, deadline full (also flush on, destination not fetching)
9   fabric limit drop A
10  fabric limit drop B
11  ingress drop (oversize, busy, full, malformed, destination kind
    fabric or discard)
12  retired after transmission (kind 2, the frame went out whole)
13  retired missed
14  retired flushed
15  PDUs sent to the fabric (counted at the last word)
16  PDUs copied
17  PDUs fetched for transmit A (last word into the transmit FIFO)
18  PDUs fetched for transmit B
19  receive slot overflow A (routable frame, no free slot)
20  receive slot overflow B
21  unrouted A (status ok and routing disabled, null or empty frame,
    discard, or egress disabled)
22  unrouted B
23  PDUs written by fabric ingress
==  ===================================================================

PDU-dropped interrupt
---------------------

``IRQ_STATUS[4]`` tells the host that a PDU was lost, so that it need not
poll the counters. It is set by every event that one of these eight
counters counts:

==  ==========================================
k   event
==  ==========================================
6   copy drop, oversize
7   copy drop, buffer busy
8   copy drop, deadline full
9   fabric limit drop A
10  fabric limit drop B
11  ingress drop
19  receive slot overflow A
20  receive slot overflow B
==  ==========================================

Such an event is called a drop below. The bit stays set until the host
writes 1 to it, and ``IRQ_ENABLE[4]`` passes it to ``irq``. The bit holds
no count, so drops from several sources in one clk_core cycle, or in both
halves of one clk_cfg cycle, set it once. The host reads the counters to
learn which losses occurred.

Drops arise on clk_core, and the bit is a clk_cfg register. clk_cfg rises
with every second rising edge of clk_core. The clk_core cycle that starts at
a rising edge of clk_cfg is the first half of that clk_cfg cycle, and the
next one is its second half. A drop in clk_core cycle E is counted at the
edge that ends E, as a counter counts it. The bit takes the drop at the
first rising edge of clk_cfg after that edge, so a drop of a single clk_core
cycle in either half of a clk_cfg cycle is never lost. Each unit with drops
registers them before they cross the die, and one more clk_core register
keeps them for a second clk_core cycle, so that a clk_cfg edge always falls
within them. The path to clk_cfg is timed and has no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - drop in clk_core cycle E
     - bit set at the edge that ends
     - ``irq`` rises at the edge that ends
     - an uncontended read returns 1 when its AR handshake is at or after
       the edge that ends
   * - first half of a clk_cfg cycle
     - E+1
     - E+3
     - E+1
   * - second half of a clk_cfg cycle
     - E+2
     - E+4
     - E+2

In clk_cfg cycles, a drop in the first half of cycle N sets the bit at the
end of N and a drop in its second half at the end of N+1. The ``irq`` column
holds when ``IRQ_ENABLE[4]`` was written to 1 at or before the edge that
sets the bit. Otherwise ``irq`` rises one clk_cfg cycle after the edge of
the enabling write, and it falls one clk_cfg cycle after the edge that
clears the bit or the enable.

The following outcomes hold where the bit's requests meet. A clearing write
acts at the rising edge of clk_cfg at which its ``s_axi_bvalid`` rises,
called T, and K is the clk_core cycle that ends at T.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - drop and a clearing write of bit 4
     - A drop taken at T leaves the bit set, as bit 2 does. These are the
       drops in K-2 and K-1, that is in the second half of the clk_cfg
       cycle before the write's and in the first half of the write's
       cycle. A drop in K is taken one clk_cfg cycle after T, so the bit
       reads 0 for one clk_cfg cycle and then 1. A drop in K-3 or earlier
       was taken before T and is cleared.
   * - drop and ``COUNTER_CLEAR``
     - The counter loses the drop, as in section Counters and status, and
       the bit takes it with the latency above. ``COUNTER_CLEAR`` neither
       sets nor clears the bit.
   * - drop whose counter stands at 0xFFFF
     - The counter stays at 0xFFFF and the bit is set.
   * - drops of several sources, or drops in both halves of one clk_cfg
       cycle
     - The bit is set once.
   * - clearing write with ``wstrb[0]`` 0, or with bit 4 of the data 0
     - The bit is unchanged.

A reset of one domain alone acts on the bit as follows. The edges named are
rising edges counted from the reset pin's change, as in *Integrating frgw*,
section Resets. C is the second clk_cfg edge that samples
``rst_core_n`` low, at which the core clear reaches clk_cfg, and G is the
fourth clk_cfg edge that samples ``rst_cfg_n`` high, after which clk_cfg
leaves its reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - reset
     - bit after the reset
     - drops before and during the reset
     - ``irq`` at the release
   * - ``rst_core_n``
     - keeps its value
     - A drop counted at a clk_core edge before C is taken. From C until
       the core domain leaves its reset no drop is taken. This keeps out
       the drops that stale FIFO words can cause just before the core
       domain enters its reset (specification, section Resets), because
       those are counted at C or later. The counters
       are cleared by the reset. Drops from the first clk_core cycle after
       the reset are taken as usual.
     - Bit 4 adds no pulse, since it does not change. Bits 0 and 3
       follow ``LOG_WPTR`` and the counters as in 1.1.
   * - ``rst_cfg_n``
     - 0, and ``IRQ_ENABLE[4]`` is 0
     - The reset clears the bit, so a drop counted at a clk_core edge
       before G leaves no trace in it, while the counters keep every drop.
       A drop counted at G or later sets the bit.
     - no pulse, since ``irq`` is 0 in the reset and ``IRQ_ENABLE`` is 0
       after it
   * - ``rst_pe_n``
     - keeps its value
     - Every drop is taken. The flush that the reset starts refuses claims,
       and a copy or ingress PDU refused then is counted (copy drop deadline
       full, ingress drop) and sets the bit.
     - Bit 4 adds no pulse, since it only rises and then stays set. Bit 2
       is set as in 1.1.

Memory windows
--------------

The windows reach the receive, transmit and timestamp SRAMs through the
host bridge, which is the lowest-priority client of each bank. A read
returns the word, and a write honours ``wstrb`` as a byte mask. The host
may write a transmit buffer at any time, and it is the host's job not to
write one that a route is using.

While the core clear is asserted in clk_cfg (from a few clk_cfg cycles
after ``rst_core_n`` falls until two clk_cfg cycles after it rises), every
window access, read or write, answers SLVERR at once. An access that is
waiting for the core when the clear asserts answers SLVERR with read data 0,
and a late reply from the core is dropped. Register accesses keep working
and show the core-domain values at reset.

AXI4-Lite behaviour
-------------------

The slave holds at most one read address and one write (address and data)
and executes one access at a time. ``awready``, ``wready`` and ``arready``
are 1 whenever that channel holds nothing, so the address and data of a
write may come in either order or together. All ready and valid outputs are
0 in reset and the readies stay 0 in the first cycle after it, so an access
offered in that cycle is accepted in the next. ``rvalid`` with its data and
``bvalid`` with its response are held until taken.

A write answers after its effect: a register write at the edge that writes
it, a window write once the bank has granted it. Without contention a
register or unmapped read completes its R handshake two clk_cfg cycles
after the AR handshake, and a window read five cycles after it. Window and
``ROUTE_CMD`` accesses wait for the core domain and its bank arbiter, and
there is no timeout.

Word formats
============

Fabric PDU
----------

Egress and ingress use the same format. A PDU is two header words and the
payload, with ``*_last`` on its final word.

====  =========  ========================================================
word  bits       content
====  =========  ========================================================
0     31         channel (0 A, 1 B)
0     30:20      slot ID (frame ID)
0     19:14      cycle count
0     13:7       payload length in 2-byte words
0     6:0        0
1     19:0       timestamp {cycle, macrotick} at frame end (egress),
                 ignored by ingress
1     31:20      0
2..   31:0       payload, ceil(length/2) words, byte 0 in [31:24]
====  =========  ========================================================

Egress word 0 carries the source channel, frame ID and cycle of the
received frame. A payload of odd length ends with zeros in [15:0] of its
last word.

Both fabric ports use valid and ready in the same cycle: a word moves in
every cycle in which valid and ready are both 1, and only then. A sender
keeps its word and valid until the word has moved.

Egress
  Egress sends word 0, word 1 and the payload of one frame. While
  ``fab_out_valid`` is 1 and ``fab_out_ready`` is 0 the outputs do not
  change. ``fab_out_ready`` goes straight to the output buffer, which
  holds the output register and three more words, so a word is never sent
  twice nor lost whatever ``fab_out_ready`` does. With ``fab_out_ready``
  held at 1 a 64-word PDU leaves in 66 consecutive cycles. The log word
  (kind 1) and the release of the receive slot come when the last payload
  word has been read, before it has left the port. "PDUs sent to the
  fabric" counts when the word with ``fab_out_last`` moves. With
  ``CORE_CTRL[2]`` cleared no new job is taken, a PDU already started is
  finished, and jobs already queued keep their slots until it is set
  again.

Ingress
  ``fab_in_ready`` is 0 from word 0 until the lookup, the claim and the
  buffer are settled, and whenever the block cannot take more words. It is
  0 while ``CORE_CTRL[1]`` is clear and from the eighth clk_core edge after
  ``rst_core_n`` falls, when the core domain enters its reset. A PDU is
  handled as follows:

  #. Word 0 is looked up with key {origin 1, channel, slot, cycle}. A word 0
     that carries ``fab_in_last`` ends a PDU that is dropped without a
     lookup.
  #. Word 1 is ignored. If it carries ``fab_in_last`` the PDU ends there and
     is dropped, counted as ingress miss when its lookup missed.
  #. The PDU is accepted for a claim only on a hit with destination kind
     transmit A or B, length above 0, buffer size above 0 and
     ceil(length/2) words at most the buffer size.
  #. The claim goes to the destination channel with the target cycle rule
     of the transmit fetch.
  #. Payload word i is written to base + i (modulo 512) of the destination
     transmit buffer, never past base + words - 1.
  #. A ``fab_in_last`` before the final word (early) or missing on it (late)
     stops the writes without writing that word. The claim is aborted and
     a late PDU is drained to its ``fab_in_last``.
  #. A good PDU is committed in the cycle after its last write is granted
     and counted in "PDUs written by fabric ingress".

  Every dropped PDU is counted once, a miss as ingress miss and every other
  drop as ingress drop. A dropped PDU is drained at one word a cycle.

Receive path outcomes
---------------------

The rx writer pops at most one receive word a cycle and writes a payload
word in the cycle after its pop, always granted. At the header it decides
whether the frame is routable, which needs ``CORE_CTRL[0]`` set, the null
frame indicator 1 (not a null frame) and a payload length above 0. A
routable frame takes the lowest free receive slot of its channel and
requests its lookup in the next cycle. Every frame with a header and a
status counts once, as rx frames when the status is ok and as rx errors
when it is not.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - frame
     - outcome
     - counter
   * - routable, no free slot
     - payload discarded
     - receive slot overflow (at the header)
   * - not routable, status ok
     - payload discarded
     - unrouted
   * - status not ok
     - slot freed
     - rx errors, and route miss when its key missed
   * - route miss
     - slot freed
     - route miss
   * - transmit A or B
     - copy job
     - copy counters
   * - fabric, egress enabled, fewer than 6 slots held by egress jobs
     - egress job
     - egress counters
   * - fabric, egress enabled, 6 slots held by egress jobs
     - slot freed
     - fabric limit drop
   * - fabric, egress disabled
     - slot freed
     - unrouted
   * - discard
     - slot freed
     - unrouted

The decision is taken when the last payload word is popped, or in the
cycle after the lookup result if that comes later. The job is offered from
the cycle of the last payload write. After a reset of clk_core or clk_pe the
rx writer discards words until one with its first mark set. The clk_pe
clear abandons the open frame and frees its slot, while frames already
finished are kept.

Routing table entry
-------------------

Each set holds one 64-bit entry per way.

=======  =================================================================
bits     field
=======  =================================================================
63       valid
62       origin (0 bus frame, 1 fabric PDU)
61       source channel (0 A, 1 B)
60:50    source slot ID
49:44    base cycle
43:41    repetition code r, repetition 2^r (1 to 64), 7 acts as 6
40:39    destination kind: 0 transmit A, 1 transmit B, 2 fabric, 3 discard
38:28    destination slot
27:19    buffer base, word address in the transmit buffer
18:12    buffer size in words (1 to 64), 0 means no buffer and the PDU is
         dropped
11:0     0
=======  =================================================================

The set index is ``slot[7:0] XOR {cycle[1:0], origin, channel, 0,
slot[10:8]}``. A lookup reads both ways of the set and hits a way whose
entry is valid and whose origin, channel and slot are equal and whose cycle
matches, that is ``(cycle & (2^r - 1)) == (base & (2^r - 1))``. When both
ways hit, way 0 wins. A miss is counted as route miss or ingress miss by
the origin bit of the key. The host writes a route with r below 2 into each of
the 2^(2-r) sets that its cycles reach. The route index for the log is
{way, set}, 9 bits.

Log word
--------

The timestamp memory is a ring of 256 words written only by the deadline
unit.

=======  ================================================================
bits     field
=======  ================================================================
31:29    kind: 0 routed to a transmit buffer, 1 routed to the fabric,
         2 retired after transmission, 3 retired missed, 4 retired flushed
28:20    route index {way, set}
19:0     timestamp {cycle, macrotick}: frame end of the received frame for
         kinds 0 and 1, the core-side snapshot at retire for kinds 2 to 4
=======  ================================================================

FIFO words
----------

The receive and transmit FIFOs between clk_pe and clk_core carry 36-bit
words. Bits [35:32] are {first, last, kind}, with kind 0 header, 1 payload,
2 status.

A received frame is pushed only after its header CRC checked good, in this
order:

#. Header with first set: [30] payload preamble indicator, [29] null frame
   indicator (0 means a null frame), [28] sync, [27] startup, [26:16]
   frame ID, [15:9] payload length in 2-byte words, [5:0] cycle count.
#. Payload words 0 to n-2, n = ceil(length/2), byte 0 in [31:24]. The last
   word of an odd length has zeros in [15:0].
#. Status: [31] frame ok, [30] frame CRC error, [29] coding error, [28]
   FIFO overflow seen, [19:14] cycle count and [13:0] macrotick at frame
   end. If the frame is not ok the status word carries last and the frame
   ends here.
#. If ok and n is at least 1, payload word n-1 with last set. If ok and n
   is 0, the status word carries last.

A PDU for transmission is a header with first set ([26:16] slot, [15:9]
payload length, [5:0] target cycle, and the deadline entry with its bits
5:3 in [29:27] and 2:0 in [8:6]) followed by its payload words, the final
one with last set. A PDU of length 0 is never fetched.

The codec answers each header it takes from its transmit FIFO with a result
word on a FIFO of its own back to clk_core: [7:6] result (0 missed, 1 sent,
2 flushed) and [5:0] the entry.

Bus timing
==========

Bit timing and frame coding follow the *FlexRay Communications System
Protocol Specification*, chapters 3 (coding and decoding) and 4 (frame
format). This section gives the figures a bus model needs and every point
where the protocol core differs or chooses. One microtick is one clk_pe
cycle (12.5 ns) and a bit lasts 8 microticks (100 ns).

Cycle layout
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - layout in macroticks (a macrotick is CFG0[7:0] microticks)
   * - static segment
     - CFG1[10:0] slots of CFG0[25:16] macroticks, numbered from 1. The
       action point lies CFG0[31:26] macroticks after the slot start.
   * - dynamic segment
     - CFG2[12:0] minislots of CFG2[21:16] macroticks, each with its action
       point CFG2[26:22] macroticks after its start. Left out when there
       are no minislots.
   * - symbol window
     - CFG3[25:16] macroticks, silent. Left out when 0.
   * - network idle time
     - the rest, up to macrotick CFG3[13:0] - 1. Carries the offset
       correction.

The cycle counter runs from 0 to 63. The macrotick prescaler and the
snapshot run in every POC state. The schedule (macrotick in the cycle,
segment, slot counters) runs in startup once the node has integrated or
started coldstart, and in normal active and passive. In config, ready and
halt it holds its last values.

In the static segment both slot counters show the static slot. At the
start of the dynamic segment both become the number of static slots plus 1.
At each later minislot boundary a channel's counter steps if that channel
is idle then. A channel is busy from the first low sample of a frame, or the
start of its own transmission, until the frame and its trailing sequence
have ended. A dynamic slot that carries a frame therefore lasts to the first
minislot boundary after it. The counters hold through the symbol window and
the network idle time.

The core relies on the following configuration rules and does not check
them:

* 16 to 255 microticks per macrotick and a TSS of 3 to 15 bits.
* A static action point offset and a minislot action point offset of at
  least 1 macrotick, and a minislot at least 1 macrotick longer than its
  action point offset.
* A static frame ends inside its slot, that is action point offset plus
  frame duration plus 1 macrotick is at most the slot length.
* The cycle length equals the four segments, with a network idle time of at
  least ``1 + ceil(offset limit / floor(microticks per macrotick / 2))``
  macroticks.
* The key slot lies in 1 to the number of static slots, and static slots
  plus minislots are at most 2047.

Frame format
------------

A frame is TSS (CFG0[11:8] bits low), FSS (one bit high), each byte as BSS
(one bit high, one bit low) and 8 data bits MSB first, and FES (one bit low,
one bit high). A frame of payload length L (2-byte words) has
``TSS + 83 + 20 L`` bits to the end of its FES.

====  =====================================================================
byte  bits 7 to 0
====  =====================================================================
0     reserved, payload preamble, null frame indicator, sync, startup,
      frame ID 10:8
1     frame ID 7:0
2     payload length (7 bits), header CRC bit 10
3     header CRC 9:2
4     header CRC 1:0, cycle count (6 bits)
====  =====================================================================

The 2L payload bytes follow, then the 24-bit frame CRC, MSB first. Both
CRCs are computed MSB first with no reflection and no final XOR.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 46

   * - CRC
     - polynomial
     - start value
     - covers, check value
   * - header CRC-11
     - 0x385
     - 0x01A
     - sync, startup, frame ID, payload length (20 bits)
   * - frame CRC-24
     - 0x5D6DCB
     - 0xFEDCBA (A), 0xABCDEF (B)
     - 40 header bits and payload. The CRC of ASCII "123456789" is
       0x7979BD on A and 0x1F23B8 on B.

Transmission
------------

A frame starts at an action point. ``fr_x_txen_n`` and ``fr_x_txd`` fall
together at the clk_pe edge that ends the second cycle of the action point
macrotick, and every bit lasts exactly 8 cycles. ``fr_x_txd`` is 1 whenever
``fr_x_txen_n`` is 1.

* A static frame releases ``txen_n`` with the end of the FES high bit.
* A dynamic frame continues after its FES with a trailing sequence that
  holds TxD low for at least one bit and up to the next minislot action
  point. TxD then goes high, two cycles into that macrotick, for one bit,
  after which ``txen_n`` rises. If the dynamic segment ends first, the high
  bit starts at once.

Sent frames have reserved and payload preamble bits 0, the node's cycle
count and a frame ID equal to the slot.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - slot
     - what is sent, on every enabled channel
   * - key slot (CFG4[10:0], not 0)
     - In coldstart and normal active. A PDU for this cycle and the key
       slot at the head of the transmit FIFO when the POC is in normal
       active, otherwise a null frame (null frame indicator 0, CFG1[22:16]
       words of zeros). Sync is CFG4[16] or CFG4[17], startup is CFG4[17].
   * - other static slot S
     - In normal active, the PDU at the head of the FIFO if its header
       holds slot S and the current cycle. Nothing otherwise.
   * - dynamic slot
     - In normal active, at a minislot action point, the PDU at the head if
       its slot equals the channel's slot counter and its cycle the current
       cycle, the channel is idle, and the frame fits.
   * - symbol window, NIT
     - nothing

PDU frames carry null frame indicator 1, and sync and startup 0 outside the
key slot. A dynamic frame fits when its ``8 (TSS + 83 + 20 L)`` microticks
are at most the dynamic segment of the previous cycle, less one minislot,
less 24 microticks, less the microticks already spent in the dynamic
segment. No dynamic frame is therefore sent in the first cycle after the
schedule starts.

The header of a PDU must be at the FIFO head at least one cycle before the
action point, two in the dynamic segment. Each header taken from the FIFO
gets one result (FIFO words). It is sent once the frame has ended whole
with its FES, flushed when the header is discarded or the frame cut short
because the POC is out of normal active or the channel is disabled, and
missed for any other discard or cut. A header leaves the FIFO only when the
result FIFO has room. The codec cleans the head of its
transmit FIFO all the time, one word every two cycles. It discards a word
that is not a header (first clear), a header whose cycle differs from the
current one or whose slot lies below the channel's slot counter, and every
word while the POC is out of normal active or the channel is disabled. A
header for a later slot of the current cycle stays. Payload word k is taken
at the end of the BSS low bit of payload byte 4k. The frame is cut short,
with ``txen_n`` high in the next cycle, when that word is missing or is a
header, when the core side of the FIFO is reset, or when the POC leaves
normal active (for key slot null frames, when it leaves coldstart or
normal active).

Reception
---------

RxD passes the two-flop synchronizer and a majority vote over the last five
samples, so glitches of up to two samples are removed. A falling edge is
flagged in the cycle that starts at the sixth rising clk_pe edge after the
pin changes. The strobe takes the fifth sample of each bit. It is
resynchronized at the falling edge that ends an idle line and at every BSS
falling edge.

* From idle, at least 2 low strobes and then a high strobe (the FSS) start
  a frame. A single low strobe returns to idle without an error, and more
  than 15 low strobes are a coding error.
* Each byte must be BSS high, BSS low and 8 data bits. After ``8 + 2 L``
  bytes the FES low and high must follow. Any other bit is a coding error,
  after which the decoder waits for 88 high samples (11 bits) before it
  takes a new frame.
* After the FES a high strobe returns to idle. A low strobe is taken as a
  trailing sequence, which ends when the line goes high.
* The decoder is off while its own channel transmits and for 15 cycles
  after. A frame under decoding when the node starts to transmit, or when
  the channel is disabled, ends as a coding error.

A header is good when its CRC matches and the frame ID is not 0. A frame is
valid when its header is good, the frame CRC residue is 0 and no coding
error occurred. Every frame with a good header is pushed to the receive
FIFO, sync, startup and null frames included. A null frame, or one of
length 0, is counted unrouted and freed by the rx writer, and a frame that
is not valid is counted as an error and freed.

Receive words are pushed as follows:

* the header one cycle after the strobe of the last bit of header byte 4,
* each payload word but the last one cycle after the strobe of its fourth
  byte's last bit,
* at frame end (one cycle after the FES high strobe or after a coding
  error) the status word, then the held last payload word if the frame is
  valid and has payload.

The status word's cycle and macrotick are the node's, one cycle after the
frame end. A frame CRC error is flagged only when the frame reached its
FES.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - frame with a good header
     - receive words
   * - valid, L above 0
     - header, payload 0 to n-2, status (ok), payload n-1 (last)
   * - valid, L = 0
     - header, status (ok, last)
   * - frame CRC error, coding error or overflow
     - header, the payload words pushed so far, status (not ok, last)

The codec holds one word in its output register. A payload word that finds
the register full is dropped, and the frame is then marked overflow and not
ok, with no further payload word pushed. The status word and the held last
word are never dropped and wait for the register in that order. A header
that finds the register full, or the previous frame's status or last word
still waiting, is dropped, and nothing of that frame is pushed.

Offset correction
-----------------

The reference point of a frame is the flagged falling edge of its first
BSS. Its deviation, in microticks, is

  deviation = t_ref - t_AP - 8 (TSS + 2) - DEC

with t_ref the receiver's cycle of that edge, t_AP the receiver's first
cycle of the slot's action point macrotick and DEC the decoding correction
(CFG6[15:8]). A sender whose first BSS falls exactly ``8 (TSS + 2)``
microticks after the start of its action point macrotick needs DEC = 6. Two
``frgw`` cores wired together need DEC = 8, because the transmitter starts
two cycles into the macrotick. Bus driver and line delays add to DEC.

A frame is a measured sync frame when it is valid, has the sync bit, its
frame ID equals the channel's slot counter and its cycle the node's cycle,
it arrived in the static segment of a running schedule after its slot
started, and its deviation lies within plus or minus CFG6[7:0]. The first
two measured sync frames of a cycle are used, in the order received
(channel A first for the same frame). A node that sends no sync frames takes
their mean, or the single value. A node that sends sync frames counts itself
as a zero measurement and takes half of that mean. Averaging and halving
are arithmetic shifts, rounding down, and the result is clipped to plus or
minus CFG6[7:0].

The correction is applied in the network idle time of the same cycle. The
first macrotick there has its normal length, and each following one is
lengthened (positive) or shortened (negative) by up to
``floor(microticks per macrotick / 2)`` microticks until the correction is
used up. A remainder at the cycle end is dropped. A positive deviation means
that the sender was late, so the node lengthens its cycle. Rate correction
is not done, so between nodes whose clocks differ the offset settles at a
steady value.

Startup and degradation
-----------------------

After ``RUN`` the node listens. A coldstarter (CFG4[17]) loads its listen
timer from CFG5[15:0] and counts it down once a macrotick.

Integration, for every node:

#. In listen, every reference edge on either channel arms a tentative
   schedule, in which the node takes itself to be ``8 (TSS + 2) + DEC``
   microticks after the start of the action point macrotick of static
   slot 1.
#. The next valid frame with sync and startup bits, on either channel (A
   first when both arrive together), moves this schedule to the frame's
   slot and cycle.
#. The node is then in startup with its schedule running and does not
   transmit. A measured startup frame from any sender in the next cycle
   confirms the schedule, and at the end of that cycle the node enters
   normal active and sets status bit 20. Without it the node returns to
   listen and reloads its timer.

Coldstart: when the listen timer reaches zero before the node has
integrated, the coldstarter starts its schedule at cycle 0, macrotick 0 in
the next cycle and sends startup frames in its key slot every cycle. At the
end of the fourth cycle with a startup frame (its own or a measured one) it
enters normal active and sets status bit 19. A listen timeout of 0 starts
coldstart right after ``RUN``. There is no collision resolution, so two
coldstarters need listen timeouts that differ by more than a cycle.

In normal active a node that sends no sync frames goes to normal passive at
the end of a cycle when neither that cycle nor the one before had a measured
sync frame. A node that sends sync frames stays in normal active even when
it hears nobody. A passive node returns to normal active at the end of a
cycle when that cycle and the one before both had a measured sync frame.
Entering normal active counts as two cycles with sync frames. In normal
passive nothing is sent and the transmit FIFOs are cleaned.

Commands act in the clk_pe cycle of their arrival. ``HALT`` and ``FREEZE``
both go to halt at once. A voted state code that is not a valid state goes
to halt in the next cycle.

Transmit fetch
--------------

A channel fetches only when the configuration applied at the last
``CFG_LOAD`` enables it (CFG4) and the POC is in normal active with a valid
snapshot. Its scheduler fetches static slot S when the
snapshot macrotick is at least ``max(0, AP(S) - FETCH_LEAD)``, with
``AP(S) = (S-1) x static slot length + action point offset``. It fetches
dynamic slot S when the channel's slot counter reaches S-1 in the dynamic
segment, so the first dynamic slot is fetched when the dynamic segment
starts, and none without a dynamic segment. It queries every slot once and
in order, at most two cycles after the slot is due, and waits while it
streams a PDU. Its fetch position is the next slot it will query, and it
moves to (cycle, 1) when the snapshot cycle changes. The macrotick plus
``FETCH_LEAD`` is taken at each snapshot, so a write of ``FETCH_LEAD`` acts
from the next macrotick. While the POC is out of normal active, or clk_pe is
in reset, the scheduler stops at once and drops the PDU it was streaming. A routed PDU gets the current cycle as its
target when its destination slot is at or after the fetch position of the
destination channel, and the next cycle otherwise.

Collisions on one resource
==========================

Where two requests can meet on one resource in one cycle the outcome is
fixed as below, or it is stated that the order is free. Where the order is
free the testbench accepts either order. Cycles are clk_core cycles, and a
request "in cycle N" is sampled at the edge that ends N.

Bank arbiters
-------------

Each SRAM has a fixed-priority arbiter. The grant is given in the cycle of
the request, and a client that is not granted holds its request, address
and data until it is. No request is lost.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bank
     - priority, highest first
   * - receive A, B
     - rx writer (write), copy (read), fabric egress (read), host
   * - transmit A, B
     - tx scheduler (read), fabric ingress (write), copy (write), host
   * - route way 0, 1
     - lookup (read), host
   * - timestamp
     - deadline unit (log write), host (read)

A read granted in cycle N is in the wrapper's register in N+2 (N+1 raw for
the lookup's reads of the routing ways). A write granted in N is done at the end of N, so a read
of the same word granted in N+1 returns the new data. The rx writer is
always granted, and the lookup always gets both ways, so neither is ever
delayed by the host. The host waits while a higher client requests every
cycle, with no timeout.

Lookup arbiter
--------------

The rx writer of channel A, the rx writer of channel B and fabric ingress
request lookups. One lookup is granted a cycle, round robin (the requester
after the one granted last comes first), and each requester has at most one
lookup in flight. A requester that is not granted keeps its request, so it
waits at most two cycles. Granted in cycle G, both ways are read in G+1,
the tags are compared and registered in G+2, and the result reaches the
requester in G+3. A new lookup can be granted every cycle.

Host table write against a lookup
---------------------------------

A host write of a routing entry is one access to one way with all 64 bits
from the staging register. A lookup granted before or in the same cycle
reads the old entry, and a lookup granted after the write reads the new
one. A lookup never sees part of an entry. When a route is moved from one
way to the other, a lookup between the two writes can see both ways or
neither. Both ways hitting resolves to way 0, so the host writes the new
way first and invalidates the old one afterwards.

Deadline unit
-------------

An entry is free, claimed, pending, transmitting, sent (its frame went out
whole) or unsent (no frame went out), the last two waiting for their log
word. Every state but free counts in ``DEADLINE_USED``, which follows claims
and retires two cycles late. A claimed or pending entry holds its buffer
busy, and a transmitting or unsent one until its scheduler has put the last
word into the transmit FIFO.

* Claims. One claim is served a cycle, ingress before copy. A claim in
  cycle N is answered in N+1 and takes the lowest free index. A refusal has
  exactly one reason. It is full when no entry is free, the flush is on or
  the destination channel is not fetching, else busy when an entry that is
  not free has the same channel and base.
* Queries. A query in cycle N is answered in N+1, hit or miss. It matches
  pending entries of its channel with its slot and cycle as they stood in
  N, and the lowest index is chosen. It misses if that entry has meanwhile
  been chosen for retire or the flush is on, with no fallback to another
  entry. On a hit the entry is transmitting from N+2. An entry marked behind
  (below) never matches.
* Results. The result words of both codecs are taken in the cycle they
  arrive. A result for an entry that is transmitting makes it sent (result
  sent) or unsent (missed or flushed), and is ignored in any other state.
* Behind. An entry whose target cycle is neither the fetch cycle of its
  channel nor the next one is marked behind, and stays so until it is
  claimed again. Targets are set to one of those two cycles, so the mark
  means that the target cycle has passed, however long ago.
* Retires. Each cycle one entry is chosen, lowest index first, from the
  sent entries, the unsent entries whose stream has ended, the pending
  entries whose slot the channel's fetch position has passed or that are
  marked behind, and during the flush all pending and transmitting ones. It is
  retired in the next cycle if it still qualifies and the log can take a
  word, and is free for a new claim from the cycle after that. A missed
  entry is retired at least 3 cycles after the fetch position passes it.
  When the log is blocked the choice rotates among the candidates.
* Log kind. A sent entry logs kind 2, also during a flush. An unsent entry
  whose result was flushed logs kind 4. Otherwise an entry chosen during the
  flush logs kind 4, and any other kind 3. When ``rst_pe_n`` falls from 6
  clk_pe cycles before to 4 clk_core cycles after the end of a frame's FES,
  the clear can take its result on the way, and the entry logs kind 2 or
  kind 4.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests in one cycle
     - outcome
   * - claim by ingress and claim by copy
     - Ingress is answered first, copy in a later cycle. For the same
       channel and base, ingress gets the buffer and copy is refused busy.
   * - claim and a retire or abort that frees entry E
     - E is not free for that claim. It can be claimed from the next cycle.
       A claim that found no other free entry is refused full.
   * - claim and a commit
     - Independent. The busy check sees the committed entry in use.
   * - commit and abort of one entry
     - The abort wins and the entry is free.
   * - commit, abort or result on an entry in another state
     - Ignored.
   * - commit and a query of that slot
     - An entry committed in cycle t is seen by queries from t+1 on.
   * - queries of both schedulers
     - Both answered in the next cycle. They name different channels, so
       they never meet on one entry.
   * - query answer and retire choice on one entry
     - The query misses and the entry is retired missed.
   * - results of both codecs
     - Both taken. They name entries of different channels.
   * - result and a retire of another entry
     - Both. The entry of the result is retired later.
   * - result and the flush retire of one entry
     - The flush wins. One log word of kind 4, nothing counted as sent.
   * - retire, copy log and egress log
     - One log word a cycle, the copy first (kind 0), then the retire, then
       egress (kind 1). The log order is the grant order. The copy asks for
       its log word the cycle after its commit, before the entry can
       retire, so the routed word of a copied PDU always comes before its
       retire word.
   * - two pending entries for one channel, slot and cycle
     - The lower index is sent, the other is retired missed.
   * - claim while no entry is free
     - Refused full. The copy counts copy drop deadline full, ingress
       counts ingress drop.
   * - claim for a buffer that is not free
     - Refused busy. The copy counts copy drop buffer busy, ingress counts
       ingress drop. The buffer is not touched.

Flush
-----

The flush starts in the cycle after its cause, which is the clk_pe clear in
the core, or a valid snapshot showing the POC out of normal active. It stays
on while the cause holds or any entry is in use. Meanwhile claims are
refused full and queries miss, and pending and transmitting entries are
retired one a cycle with kind 4. A claimed entry is kept until its owner
commits it (it is then flushed) or aborts it. An ingress PDU that the switch
stalls therefore keeps the flush on, and claims refused, until it ends. The
schedulers drop their query and stream while the cause holds, and a result
that arrives for an entry already retired is ignored. A header that the
codec took before a reset of either side of its FIFOs gets no result, and
its entry is flushed.

Transmit message buffer busy
----------------------------

A second PDU for a buffer that is claimed, pending, or still being streamed
into the transmit FIFO is refused and dropped, and the first goes out
unchanged. The buffer can be claimed again from the cycle after the
scheduler has put its last word into the transmit FIFO, or, for an entry
that was never streamed, from the cycle after its retire.

Jobs
----

Each rx writer keeps two queues of finished frames, one for copy jobs and
one for egress jobs, each in the order the frames ended. It offers the head
of the copy queue if there is one, else the head of the egress queue, so a
stalled fabric never delays a copy. A copy job and an egress job of one
channel are not ordered against each other. The copy serves one job at a
time, and so does egress. When jobs of both channels wait, they are taken
round robin, the channel not served last going first. A receive slot is
free for a new header from the cycle after its release.

Counters and status
-------------------

``COUNTER_CLEAR`` wins over an event in the same cycle, which is lost, so
the counter reads 0 after it. A POC state change in the cycle of a write of
1 to ``IRQ_STATUS[2]`` leaves the bit set. ``IRQ_STATUS[4]`` against a
clearing write, ``COUNTER_CLEAR`` and a saturated counter is given in
section PDU-dropped interrupt.

AXI read and write to one address
---------------------------------

When a read and a complete write both wait, they are executed in turn,
the kind not served last going first (a read first after reset). A read and
a write to one address offered in the same cycle therefore return the old
or the new value, and the order is free. A read offered after ``bvalid`` of
the write always returns the new value, also on a memory window.

A host window access and a core client on the same word are ordered by
their bank grants, with the host last within a cycle.
