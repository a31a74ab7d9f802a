Gate-level scan and unknown outputs
===================================

The first scan shift simulation of the placed netlist (place_global, 7,178
flops on four chains) passed chains 0, 2 and 3 and failed chain 1 with 856
mismatches. The reset synchronizers ``u_rst_dp`` and ``u_sample_if/u_s_rst``
took their own flops' reset from request logic (the DP_RESET flop, the MBIST
hold flop, the sample receiver's request flop), which sits on chain 1, so
shifting data reset them. The test-mode bypass covered only their output.
In test mode their flops now take rst_n from the pin through a kit mux.

The unknown-output simulation in function found scan_out[2] unknown in every
sample: chain 2 ended on a butterfly operand flop without reset. The stitch
now drives each scan_out through an AND gate with test_mode, so scan_out is
0 in function, as in the RTL. The stitch also spreads the remainder, so the
chains are within one flop.

=========================== ========================= =========================
Check                       Before                    After
=========================== ========================= =========================
scan shift, chain 1         856 mismatches            0
scan shift, chains 0, 2, 3  0                         0
chain lengths               1795, 1795, 1795, 1793    1795, 1795, 1794, 1794
scan_out in function        scan_out[2] unknown       all known
MBIST through the ring      pass                      pass
planted faults              found                     found
=========================== ========================= =========================

Not run: the same simulations on the routed netlist, and any timing of the
scan capture cycles.
