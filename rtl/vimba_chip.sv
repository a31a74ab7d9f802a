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

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_core[3])
  );

  sg13g2_IOPadIn u_pad_s_clk (
    .pad(s_clk),
    .p2c(s_clk_core)
  );

  sg13g2_IOPadIn u_pad_s_strobe (
    .pad(s_strobe),
    .p2c(s_strobe_core)
  );

  sg13g2_IOPadIn u_pad_s_data_0 (
    .pad(s_data[0]),
    .p2c(s_data_core[0])
  );

  sg13g2_IOPadIn u_pad_s_data_1 (
    .pad(s_data[1]),
    .p2c(s_data_core[1])
  );

  sg13g2_IOPadIn u_pad_s_data_2 (
    .pad(s_data[2]),
    .p2c(s_data_core[2])
  );

  sg13g2_IOPadIn u_pad_s_data_3 (
    .pad(s_data[3]),
    .p2c(s_data_core[3])
  );

  sg13g2_IOPadIn u_pad_s_data_4 (
    .pad(s_data[4]),
    .p2c(s_data_core[4])
  );

  sg13g2_IOPadIn u_pad_s_data_5 (
    .pad(s_data[5]),
    .p2c(s_data_core[5])
  );

  sg13g2_IOPadIn u_pad_s_data_6 (
    .pad(s_data[6]),
    .p2c(s_data_core[6])
  );

  sg13g2_IOPadIn u_pad_s_data_7 (
    .pad(s_data[7]),
    .p2c(s_data_core[7])
  );

  sg13g2_IOPadIn u_pad_s_data_8 (
    .pad(s_data[8]),
    .p2c(s_data_core[8])
  );

  sg13g2_IOPadIn u_pad_s_data_9 (
    .pad(s_data[9]),
    .p2c(s_data_core[9])
  );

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
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad(ring_out),
    .c2p(ring_out_core)
  );

  sg13g2_IOPadOut16mA u_pad_alert_0 (
    .pad(alert[0]),
    .c2p(alert_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_alert_1 (
    .pad(alert[1]),
    .c2p(alert_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_alert_2 (
    .pad(alert[2]),
    .c2p(alert_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_alert_3 (
    .pad(alert[3]),
    .c2p(alert_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_alert_4 (
    .pad(alert[4]),
    .c2p(alert_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_alert_5 (
    .pad(alert[5]),
    .c2p(alert_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_alert_6 (
    .pad(alert[6]),
    .c2p(alert_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_alert_7 (
    .pad(alert[7]),
    .c2p(alert_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  sg13g2_IOPadOut16mA u_pad_lock_0 (
    .pad(lock[0]),
    .c2p(lock_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_lock_1 (
    .pad(lock[1]),
    .c2p(lock_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_lock_2 (
    .pad(lock[2]),
    .c2p(lock_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_lock_3 (
    .pad(lock[3]),
    .c2p(lock_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_lock_4 (
    .pad(lock[4]),
    .c2p(lock_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_lock_5 (
    .pad(lock[5]),
    .c2p(lock_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_lock_6 (
    .pad(lock[6]),
    .c2p(lock_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_lock_7 (
    .pad(lock[7]),
    .c2p(lock_core[7])
  );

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
