Chip on the frozen outline
==========================

The chip was rebuilt on each partition of runs core-16 to core-20 (``make
chip``, about ten minutes, most of it the kit's metal filler). Sign-off
checks run on those builds, with ``--only``, found five faults of the top.

Scan outputs in func. With the partition's views carrying scan arcs, the
chip missed setup by 4.385 ns from u_core/scan_out[2] to scan_out[2] in
func and mbist, against the scan ports' share of the functional clock. The
partition gates scan_out with test_mode, which a block's Liberty view cannot
express, so the chip's constraints hold the partition's scan_out pins at 0
outside the test modes.

Sample bus hold. s_data[8] missed hold by 0.085 ns at the slow corner at the
chip's pins; see core-16-sample-bus-budgets for the fix in the partition's
budget, after which the chip's worst hold is +1.02 ns.

Pad outputs over their limits::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_pad_s_data_2/p2c 1.684 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_s_data_2/p2c 619.6 fF (at most 511.9)

The sample pads spread along the whole west side, while the partition's
sample pins stand together above its west column, so the pads of s_data[0]
to [4] drive 0.9 to 1.6 mm round the ring gap. Input pads more than 800 um
from their pin now get an sg13g2_buf_8 in the outer row in front of them
(seven pads), and every electrical item passes.

Metal density. The kit's density deck failed 800 um windows over the spine
and the north band after the kit's filler: seven on Metal2 (worst 20.3%)
and six on Metal5 (worst 23.2%). The kit's fill lies on one grid and little
of it fits between the partition's wires. The chip's GDS now gets smaller
fill, aligned to each gap, in every window below 30%, and the kit's density
deck on it (run by hand on a copy, 669 s) reported no violation, with
Metal2's worst window at 30.7% and Metal5's at 29.4%. Its fill rules
(MnFil.a2, .c, off-grid) reported none either. The fill's coupling to
signal wires was not timed.

Drop. Both levels' feed points were those of the earlier outline, and the
drop analysis stopped on a point that lay on no wire. They are generated
again from the routed layouts (scripts/core_sources.py,
scripts/chip_sources.py).

Sign-off on chip-08 (partition core-20), every check but the function,
drc, lvs and levels groups::

   PASS  slack        72 of 72 items passed
   PASS  electrical   37 of 37 items passed
   PASS  ir           2 of 2 items passed
   OPEN  constrained  31 of 33 items passed
         fail clock/shift: 1 register clock pins have no clock: u_core/ring_clk
   figures: setup_slack_ns=0.12449 hold_slack_ns=1.0324

The drop there leaves out the partition's current, which the chip takes
from the partition's own whole run once it exists. The open items are the
partition's ring_clk pin in shift and capture: a block takes one Liberty
view for every mode, so the views of its test clocking cannot be given,
and flat timing times those modes instead.

Flat timing
-----------

Flat timing of both netlists with both levels' extracted parasitics
(``scripts/flat_timing.py``, the core's whole sign-off run on core-20 and
the chip's sign-off parasitics of chip-08) missed setup at alert[4] in func
and mbist at the slow corner, which the partition's Liberty view had not
shown::

   1.0983    4.6854 ^ u_core/rebuffer15142/Y (sg13g2_inv_1)
   5.5784   10.2637 ^ u_pad_alert_4/pad (sg13g2_IOPadOut16mA)
            -0.1337   slack (VIOLATED)

The partition's last inverter drove the wire to a pad 819 um away. Output
pads more than 800 um from their partition pin now get an sg13g2_buf_8 in
the row beside that pin (chip-09, eight pads). Flat timing then passes in
every mode and corner:

========= ================ =============== ===============
Mode      Corner           Setup WNS (ns)  Hold WNS (ns)
========= ================ =============== ===============
func      slow             +0.175          +0.251
func      typical          +3.526          +0.111
func      fast             +4.451          +0.047
shift     slow             +3.426          +0.251
shift     typical          +3.579          +0.111
shift     fast             +3.611          +0.047
mbist     as func
capture   as shift
========= ================ =============== ===============

The timer reports 1,337 drivers without parasitics: the unused outputs of
the spare cells (118 groups) and of the SRAMs' unread ports, and the chip's
ports, none of which lies on a timed path.
