Integration notes
=================

The block is delivered as a hard macro for the chip top, with its GDS,
netlist, LEF abstract, Liberty timing views at the slow, typical and fast
corners, extracted parasitics, the constraints of each mode and the pin
order of every edge. ``make views`` builds them from the routed database
into ``build/kdf/views``.

The LEF blocks Metal1 to Metal5 and TopMetal1 over the whole block, so the
chip routes only TopMetal2 across it. Each timing view was written with only
its own corner loaded. The views carry the block's derates in their input
checks only, so the chip top must derate the block's arcs by 5% early and
late, as it does for standard cells. The extraction rules hold one nominal
model, so the views rest on nominal RC. The views cover mission mode, and
shift timing at the chip top needs the netlist with the shift constraints.

Clock and reset
---------------

``clk`` enters at the southwest corner, where the chip's clock buffer sits.
The block's tree starts at that pin, and its insertion delay is at most
3.0 ns with at most 0.6 ns of skew over every sink, at every corner. The
port budgets of the interface specification count from the mean arrival of
``clk`` at the block's registers, so the chip top must time the block's ports
against that arrival, which the Liberty views carry.

``ring_clk`` and ``clk`` are asynchronous, and the block needs no relation
between them. Both resets may be asserted at any time and are released inside
the block. The chip top must hold ``scan_en`` and ``test_mode`` at 0 in
mission mode.

Upstream systems
----------------

Both segment sources must send at least one beat every 64 events, a marker
beat (momentum 0, ``last`` set) when they have no segment. Without this the
pairing by 8-bit tags can match windows 256 events apart.

After a main reset the block accepts no segment until it has reloaded its
constants from the ring, which needs ``ring_clk`` running and the ring out of
reset. Software that applies new constants must wait for apply busy to clear.
This can take as long as the queued candidates of the idle bank need, and
longer while ``tp_ready`` is held low.

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``.
TopMetal2 is left to the chip. The static IR drop limit of 3% per rail is the
sum of the chip grid's drop and the block's own, so the share used by the
block is stated with its sign-off figures.

Scan
----

``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 chains shifted at 25 MHz with
``scan_en`` and ``test_mode`` high. Each chain holds flip-flops of one clock
domain only, and the chain list is written by the scan stitching step into
the build folder.
