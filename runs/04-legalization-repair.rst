Repair after legalization
=========================

The first placement of the complete RTL (38,407 cells after synthesis, 7,015
of them flip-flops) missed setup at the slow corner by 1.26 ns on two
registers of the FFT address generator:

.. code-block:: text

   Startpoint: u_fft/u_address.active$_DFFE_PN0P_
   Endpoint: u_fft/u_address.tags_0[8]$_DFF_PN0_
       6    0.271    0.836    0.797    0.797 ^ u_fft/u_address.active$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
       3    0.253    2.402    2.568    3.365 v u_fft/_15428_/Y (sg13g2_nand2_1)
       1    0.122    2.524    2.799    6.164 ^ u_fft/remap15659/Y (sg13g2_a221oi_1)
       1    0.153    0.963    1.028    8.980 ^ u_fft/load_slew14329/X (sg13g2_buf_1)
                                      -1.259   slack (VIOLATED)

Setup repair had ended with a worst slack of +1.000 ns. Legalization then
moved a few cells up to 228 um (2.1 um on average), and a small gate left
driving a long wire put its slew near the limit. The detailed stage now
repairs setup once more after legalization and legalizes again; the second
legalization moved nothing.

=========================== =========== ===========
Figure                      Before      After
=========================== =========== ===========
setup WNS, slow (ns)        -1.259      1.000
setup TNS, slow (ns)        -1.67       0.00
setup WNS, fast (ns)        2.394       2.328
hold WNS, fast (ns)         -1.989      -1.989
placed cell area (um2)      790,057     789,451
=========================== =========== ===========

The worst setup path is now the read of a capture buffer into its read
register (``g_cap[1].g_used.u_buf.b_dout[15]``, 1.000 ns), whose SRAM
clock-to-output takes most of the period. Timing is with ideal clocks before
the tree. Hold is not repaired at placement: the worst ends are the port
minimums (ring_in at -1.99 ns at the fast corner), and between registers the
inputs of the frame store (-0.27 ns fast, -0.66 ns slow, where the SRAM's
hold time is 0.97 ns). Both are left to hold repair after the clock tree.
