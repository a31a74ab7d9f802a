module vimba_chip (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  input  logic s_clk,
  input  logic s_strobe,
  input  logic [9:0] s_data,
  input  logic ring_clk,
  input  logic ring_frame,
  input  logic ring_in,
  output logic [3:0] scan_out,
  output logic ring_out,
  output logic [7:0] alert,
  output logic irq,
  output logic [7:0] lock
);

  logic clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic s_clk_core;
  logic s_strobe_core;
  logic [9:0] s_data_core;
  logic ring_clk_core;
  logic ring_frame_core;
  logic ring_in_core;
  logic [3:0] scan_out_core;
  logic ring_out_core;
  logic [7:0] alert_core;
  logic irq_core;
  logic [7:0] lock_core;

  // input pads
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  genvar g_scan_in;
  generate
    for (g_scan_in = 0; g_scan_in < 4; g_scan_in++) begin : g_pad_scan_in
      sg13g2_IOPadIn u_pad (
        .pad(scan_in[g_scan_in]),
        .p2c(scan_in_core[g_scan_in])
      );
    end
  endgenerate

  sg13g2_IOPadIn u_pad_s_clk (
    .pad(s_clk),
    .p2c(s_clk_core)
  );

  sg13g2_IOPadIn u_pad_s_strobe (
    .pad(s_strobe),
    .p2c(s_strobe_core)
  );

  genvar g_s_data;
  generate
    for (g_s_data = 0; g_s_data < 10; g_s_data++) begin : g_pad_s_data
      sg13g2_IOPadIn u_pad (
        .pad(s_data[g_s_data]),
        .p2c(s_data_core[g_s_data])
      );
    end
  endgenerate

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_frame (
    .pad(ring_frame),
    .p2c(ring_frame_core)
  );

  sg13g2_IOPadIn u_pad_ring_in (
    .pad(ring_in),
    .p2c(ring_in_core)
  );

  // output pads
  genvar g_scan_out;
  generate
    for (g_scan_out = 0; g_scan_out < 4; g_scan_out++) begin : g_pad_scan_out
      sg13g2_IOPadOut16mA u_pad (
        .pad(scan_out[g_scan_out]),
        .c2p(scan_out_core[g_scan_out])
      );
    end
  endgenerate

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad(ring_out),
    .c2p(ring_out_core)
  );

  genvar g_alert;
  generate
    for (g_alert = 0; g_alert < 8; g_alert++) begin : g_pad_alert
      sg13g2_IOPadOut16mA u_pad (
        .pad(alert[g_alert]),
        .c2p(alert_core[g_alert])
      );
    end
  endgenerate

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  genvar g_lock;
  generate
    for (g_lock = 0; g_lock < 8; g_lock++) begin : g_pad_lock
      sg13g2_IOPadOut16mA u_pad (
        .pad(lock[g_lock]),
        .c2p(lock_core[g_lock])
      );
    end
  endgenerate

  // supply pads, one I/O pair and three core pads on each side
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_2 ();

  vimba_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .s_clk      (s_clk_core),
    .s_strobe   (s_strobe_core),
    .s_data     (s_data_core),
    .ring_clk   (ring_clk_core),
    .ring_frame (ring_frame_core),
    .ring_in    (ring_in_core),
    .scan_out   (scan_out_core),
    .ring_out   (ring_out_core),
    .alert      (alert_core),
    .irq        (irq_core),
    .lock       (lock_core)
  );

endmodule
