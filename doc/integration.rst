Rangiora-RTX integration notes
==============================

Rangiora-RTX is delivered as one hardened block, ``rangiora_rtx``, placed
once for each NIC port. It sits between the receive pipeline, the transmit
pipeline and the host DMA engine of its port, and has an APB slave and scan
pins for the chip. The behaviour at the ports and registers is in the
interface specification, and the structure, outline and budgets are in the
block specification. These notes give what you need to place, connect, time
and power the block in the chip.

Pins
----

Each interface has its own edge, chosen from the data flow inside the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
   * - west
     - ``ack_`` in the north half, ``clk`` and ``rst_n`` at mid-height,
       ``rec_`` in the south half
     - M4
   * - south
     - ``fch_`` in the west part, under the record banks, then ``pay_``
       towards the east
     - M5
   * - east
     - ``cpl_`` at the north end, then ``frm_`` towards the south
     - M4
   * - north
     - ``scan_enable``, ``scan_mode`` and ``scan_in[14:0]`` in the west
       part, ``pclk``, ``presetn``, ``apb_``, ``scan_in[15]`` and
       ``scan_out[15]`` in the middle, ``scan_out[14:0]`` in the east part
     - M5

Within a group the bits follow their index. The LEF abstract gives the
exact positions, and the block specification, section Floorplan, gives the
pin count of each edge. Bring each interface to its own edge, so that no
net has to cross the block. The ``fch_`` and ``pay_`` nets of the DMA
engine, which sits across the die, arrive from the south.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``rst_n`` enter on the west edge, ``pclk`` (100 MHz)
and ``presetn`` on the north edge. The two clocks are asynchronous, and each
reset is asynchronous to its clock. The block synchronizes each reset itself,
so you can drive both from any source and release them in any order. Each
reset pin must stay low for the time that the interface specification gives
in its section Clocks and resets, with both clocks running. Either reset may
be asserted alone at any time, and the interface specification says what
each does.

The block's clock tree is built for at most 350 ps insertion delay, and the
timing model gives the value reached. Balance the top's tree so that the
registers that drive and take the block's ports see the clock at the mean
arrival of the block's own registers, because every port budget below counts
from it.

Port timing
-----------

The external delays are those of the requirements. The ready signals have no
figure of their own there, and these notes assume that each takes its port's
delay in the reverse direction. No output of the block depends on an input
port in the same cycle. Minimum delays are 0 ns for every port, the driver
is a BUFx4 and the load 5 fF. The last column is what remains inside the
block at SS with the grade's derates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - External delay
     - Left inside
   * - ``ack_`` data and valid
     - in
     - ``clk``
     - 450 ps
     - 505 ps
   * - ``ack_ready``
     - out
     - ``clk``
     - 450 ps
     - 434 ps
   * - ``rec_`` data and valid
     - in
     - ``clk``
     - 400 ps
     - 555 ps
   * - ``rec_ready``
     - out
     - ``clk``
     - 400 ps
     - 484 ps
   * - ``pay_`` data and valid
     - in
     - ``clk``
     - 550 ps
     - 405 ps
   * - ``pay_ready``
     - out
     - ``clk``
     - 550 ps
     - 334 ps
   * - ``fch_`` data and valid
     - out
     - ``clk``
     - 450 ps
     - 434 ps
   * - ``fch_ready``
     - in
     - ``clk``
     - 450 ps
     - 505 ps
   * - ``frm_`` data and valid
     - out
     - ``clk``
     - 500 ps
     - 384 ps
   * - ``frm_ready``
     - in
     - ``clk``
     - 500 ps
     - 455 ps
   * - ``cpl_`` data and valid
     - out
     - ``clk``
     - 400 ps
     - 484 ps
   * - ``cpl_ready``
     - in
     - ``clk``
     - 400 ps
     - 555 ps
   * - ``apb_``
     - in and out
     - ``pclk``
     - 4 ns
     - about 5.9 ns
   * - every port in shift mode
     - in and out
     - both, 10 ns
     - 4 ns
     - about 5.9 ns

The ``pay_`` inputs carry the largest external delay, because the DMA engine
sits across the die. ``pay_ready`` and ``frm_`` leave the least time inside
the block, so their registers sit at the pins.

Power
-----

The block's VDD and VSS pins are its M7 straps. The top's M8 grid must cross
them and connect to every strap. M8 and M9 are free over the whole block for
the top's power grid. The block routes signals on M1 to M7 only, and the LEF
abstract blocks those layers for the top.

The block's VDD and VSS straps on M7 alternate, each rail every 10.8 um. The
block's static IR drop is at most 2% of the supply on each rail, computed with
feed points on M7 where an M8 grid of the top would cross the straps. The top's
M8 straps are taken to run east to west, one VDD strap every 40 um from
y = 10 um and one VSS strap every 40 um from y = 30 um, which gives 192 VDD
and 168 VSS feed points (``make feeds`` writes them from the final layout).
The drop of the top's grid down to those points adds to the block's, so the
chip's budget must hold both. If the top's M8 straps are further apart than
40 um, the block's drop rises and must be computed again. On the sustained
workload at the typical corner the block draws 86.25 mW, of which 68.02 mW
are in the SRAM macros, and its drop is 0.76% on
VDD and 0.91% on VSS (run signoff_1).

Hand-off views
--------------

``make handoff`` builds these views under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the layout, with the cells and the SRAM macros merged
     - one
   * - LEF abstract
     - outline, signal pins, M7 supply pins, obstructions on M1 to M7
     - one
   * - Liberty timing model
     - port timing with the grade's derates applied, written one corner per
       session from constraints without driving cells
     - SS and FF
   * - netlist
     - Verilog of the routed block, with the scan chains stitched
     - one
   * - SPEF
     - extracted parasitics, the same at both corners because the kit has
       one set of extraction rules
     - slow and fast
   * - SDC
     - the constraints that the block was closed with
     - ``func`` and ``shift``

The timing model is written without driving cells so that its arcs do not
count the clock pin's driver, and one corner at a time so that the FF model
carries the fast clock-to-output that top-level hold depends on. The layout
tool's model writer leaves ``set_timing_derate`` out, so the model is first
written without the grade. In the same session every port is then timed from
an ideal clock edge with and without the grade, and each arc of the port is
shifted by the change in the port's worst setup or hold slack
(``scripts/derate_model.py``). The shift is exact for the worst path of each
port and taken as constant across the slew and load table. Register paths
and port-to-port paths (the APB read data) are measured apart.
``make handoff-check`` compares the views with the routed layout and with
each other.

Scan
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_enable``
     - 1 while you shift. It selects the scan path of every flop and holds
       every clock gate open.
   * - ``scan_mode``
     - 1 for the whole test, in shift and capture. It connects each reset pin
       straight to the logic behind it, past the synchronizer.
   * - ``scan_in[0]``, ``scan_out[0]``
     - the chain on ``pclk``
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - the 15 chains on ``clk``

Every flop is on one of the 16 chains, and no chain mixes clocks. Shift runs
at 100 MHz with both clocks at 10 ns. Hold ``rst_n`` and ``presetn`` high
while you shift. In functional use tie ``scan_enable`` and ``scan_mode`` to
0. The chains are stitched by location after the first global placement.
Chain 0 has 115 flops, and chains 1 to 15 have 1,341 flops each except chain
12, which has 1,340. The RTL drives ``scan_out`` to 0, and only the netlist
drives the chains.

Software
--------

The registers are in the interface specification. To open a connection:

#. Read ``CMD`` until busy (bit 0) is 0.
#. Write ``ISN`` with the initial sequence number.
#. Write ``OPT_LO`` and ``OPT_HI`` with the options word, which holds the
   markers and CRC enables, the marker offset and the new generation.
#. Write ``CMD`` with operation 1 and the connection in bits 15:8.
#. Read ``CMD`` until busy is 0. If aborted (bit 1) is set, a core reset cut
   the command and every connection is closed, so open them again.
#. Give the transmit pipeline its credits for the connection (28 FPDUs and
   eight completions), and start sending.

Each ``Open`` of a connection must use a generation that differs from the
one of its previous ``Open``. Keep a 10-bit counter per connection and add
one at each ``Open``. Keep the counters across a core reset, because the
reset does not clear the options words. The DMA engine must return
``fch_gen`` unchanged on ``pay_gen``, because the framer drops payload of
any other generation.

``Options write`` replaces the whole word, generation included. To change
the framing of an open connection, read the word with ``Options read``,
change the fields and write it back with the same generation. A resend that
starts while the write lands is framed with the old or the new options.

To close a connection, write ``CMD`` with operation 2. Its unreleased
completions leave on ``cpl_`` with status 1, and later events, appends and
payload for it have no effect.
