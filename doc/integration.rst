knapweed-btu integration notes
==============================

knapweed-btu sits between the core's retire stage on the west, the mesh stop
on the east and the control bus on the north, and it carries the L2 fill bus
from its west neighbour to the mesh stop. These notes give what the
surrounding logic must do for the block to work as the specification
(knapweed-btu specification) and the interface document (knapweed-btu
interface) describe.

Clocks and cfg_phase
--------------------

The block takes clk_core (1.06 GHz) on its west edge and clk_mesh (800 MHz,
asynchronous) on its east edge. It makes clk_cfg itself, as a divide-by-2 of
clk_core through a clock gate, and runs the AXI4-Lite port on it. The AXI4-Lite
master must run on the same clk_cfg edges. Its clock controller gates its own
clk_core with ``cfg_phase``, which is high in each core cycle that ends in a
clk_cfg edge. A master that divides clk_core on its own can start one core
cycle off the block's phase after a reset or a scan shift. The port's paths
would then have one core period instead of two, about 37 ps beyond the 850 ps
budgets, and handshakes would be lost or taken twice.

clk_cfg stops while the core domain is in reset, because ``cfg_phase`` is held
low then. The master's clock therefore stops with it, and both restart on the
same edge, two clk_core edges after the block's core reset synchronizer
releases. In test mode (``scan_mode`` 1) the gate is held open, and clk_cfg
follows clk_core.

Resets
------

``rst_core_n`` and ``rst_mesh_n`` are active low, may assert asynchronously,
and are synchronized inside the block. Each must be held low for at least
eight cycles of its own clock, and that clock must run during those cycles.

``rst_mesh_n`` is the ARESETn of the AXI4 write port, and the mesh stop must
take the same signal as the ARESETn of its side of the port. A mesh reset then
ends the port's transactions on both sides as AXI4 defines, and neither side
can take beats of an abandoned burst as part of the next one. The block never
cuts a burst for any other reason.

``rst_core_n`` is the reset of the AXI4-Lite port, and the master must be
reset with it. The block's ready and valid outputs on that port clear
asynchronously as soon as ``rst_core_n`` falls, so a transaction in progress
is abandoned, and a master that is not reset would wait for its response
forever. The readies rise again one clk_cfg cycle after the block's internal
cfg reset ends, which is three clk_core cycles after its core reset ends.

Either reset may be pulsed alone. The block then empties its trace ring with a
handshake between the two domains after release and holds ``retire_stall``
asserted until the handshake ends.

AXI4 write port
---------------

The port has the write address, write data and write response channels only,
with 48-bit addresses and 256-bit data. The signals below are absent, and the
interconnect ties them to the values shown, which are the protocol's defaults
where it has one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Signal
     - Tie
     - Meaning
   * - AWID, BID
     - 0
     - one ID, responses in order
   * - AWSIZE
     - 0b101
     - 32-byte beats, the full data width
   * - AWBURST
     - 0b01
     - INCR
   * - AWLOCK
     - 0
     - normal access
   * - AWCACHE
     - 0b0000
     - device, non-bufferable
   * - AWPROT
     - 0b000
     - unprivileged, secure, data, unless the system's memory map needs
       another value
   * - AWQOS, AWREGION
     - 0
     -
   * - WSTRB
     - all ones
     - every byte of every beat is written
   * - AWUSER, WUSER, BUSER
     - absent
     -
   * - read channels
     - absent
     - the port never reads

The block starts a new burst on AW at most every four clk_mesh cycles and
keeps up to eight bursts outstanding. It drops ``m_axi_bready`` for one cycle
after each response it takes, so it takes at most one response every two
clk_mesh cycles. With 16-beat bursts this costs no bandwidth, and the drain
stays at one beat every clk_mesh cycle. The slave may return OKAY or EXOKAY
for a completed burst. SLVERR and DECERR stop the spill until software clears
the error.

The AXI4-Lite port has no AWPROT or ARPROT, and the block ignores them.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 48 12 30

   * - Edge
     - Ports
     - Clock
     - Budget
   * - west
     - ``retire_valid``, ``retire_source``, ``retire_target``,
       ``retire_type``, ``retire_thread``
     - clk_core
     - input 425 ps
   * - west
     - ``retire_stall``
     - clk_core
     - output 520 ps
   * - west
     - ``fill_in``
     - clk_mesh
     - input 500 ps
   * - west
     - ``clk_core``
     -
     -
   * - east
     - ``fill_out``
     - clk_mesh
     - output 500 ps
   * - east
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - clk_mesh
     - output 625 ps, input 560 ps
   * - east
     - ``clk_mesh``
     -
     -
   * - north
     - ``s_axil_*``
     - clk_cfg
     - 850 ps each way
   * - north
     - ``cfg_phase``
     - clk_core
     - output 520 ps
   * - south
     - ``rst_core_n``, ``rst_mesh_n``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     -
     - asynchronous or shift only

The retire stage must stop delivering records within three core cycles of
``retire_stall``, as the interface document states in section Retire bus.

Fill bus
--------

The block passes the 288-bit L2 fill bus from ``fill_in`` on the west edge to
``fill_out`` on the east edge through two clk_mesh register stages, so
``fill_out`` is ``fill_in`` two clk_mesh cycles later. The stages have no reset
and no enable. The neighbours budget 500 ps at each edge, and the whole
crossing adds exactly two cycles to the fill latency between the west
neighbour and the mesh stop.
