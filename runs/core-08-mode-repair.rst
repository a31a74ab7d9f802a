Repair mode by mode after the clock tree
========================================

The first repair after the tree ran the layout mode (func with scan_en free),
then shift, capture and mbist, each in its own session. Functional timing
closed, but shift missed setup by 3.69 ns on the ring inputs:

.. code-block:: text

   Startpoint: ring_frame (input port clocked by clk)
   Endpoint: u_ring_if/u_shift.shift[22]$_DFFE_PN0P_
      5    0.028    0.180    0.918   19.740 v u_ring_if/hold19003/X (sg13g2_dlygate4sd3_1)
      1    0.003    0.060    0.759   26.268 v u_ring_if/hold18003/X (sg13g2_dlygate4sd3_1)
      1    0.004    0.065    0.661   32.421 v u_ring_if/hold18011/X (sg13g2_dlygate4sd3_1)
      1    0.004    0.062    0.614   41.060 ^ hold17949/X (sg13g2_dlygate4sd3_1)
                                       -3.687   slack (VIOLATED)

The minimum budget of ring_in and ring_frame (-2.2 ns) needs about 2.3 ns of
delay at the fast corner, 5.5 ns at the slow one. Hold repair met it branch
by branch, near each endpoint first, and so stacked four chains (34 delay
cells) along the shift register, 22 ns in all. A second fault followed: the
last functional round sized the test-mode hold cells on the reset tree down
to buf_1, and shift hold went back to -1.85 ns at the fast corner, on rst_n
into every flop.

The fixes, all in the flow:

* one chain of delay cells behind each ring input, grown at the tree stage
  until the fast corner meets hold through it (9 cells each), and kept with
  dont_touch;
* the rst_n delay of the test modes goes in front of the bypass of each
  reset synchronizer (8 cells each for u_rst_clk, u_rst_ring and u_rst_dp),
  where the functional recovery paths do not pass; the sample interface's
  bypass is left out, because its falling-edge flops leave no room for it
  in shift;
* the hold cells of shift and capture, and the rst_n buffers up to the
  bypasses, are kept with dont_touch, and setup repair after the first mode
  removes no buffer;
* outside the test modes scan_in gets a multicycle of two, since its shift
  hold cells cannot fit 40% of the functional period and the path carries no
  data there, and the bound on rst_n ends at the registers instead of at
  the closed bypass inputs.

================================ =============== ===============
Placed timing (ns)               First repair    Mode by mode
================================ =============== ===============
func setup WNS, slow             0.865           0.864
func hold WNS, fast              0.100           0.100
shift setup WNS, slow            -3.687          0.516
shift hold WNS, fast             -1.851          0.100
capture hold WNS, fast           -1.851          0.100
mbist setup WNS, slow            0.865           0.864
================================ =============== ===============

Figures are on estimated parasitics after the last repair step. Capture
needed no hold cells of its own in the final order (0 to 4 kept), because
the shift round had already padded the same launch and capture pairs.
