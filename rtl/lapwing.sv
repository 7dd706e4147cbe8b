// Lapwing-DEMOD chip: pad ring around the demodulator core.
module lapwing (
  input  logic smp_clk,
  input  logic [7:0] smp_data,
  input  logic smp_valid,
  input  logic [1:0] smp_chan,
  input  logic smp_first,
  input  logic ring_clk,
  input  logic [3:0] ring_in,
  input  logic ring_in_frame,
  input  logic rst_n,
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] ring_out,
  output logic ring_out_frame,
  output logic irq,
  output logic [3:0] scan_out
);

  // CORE SIDE OF THE PADS
  logic smp_clk_core;
  logic [7:0] smp_data_core;
  logic smp_valid_core;
  logic [1:0] smp_chan_core;
  logic smp_first_core;
  logic ring_clk_core;
  logic [3:0] ring_in_core;
  logic ring_in_frame_core;
  logic rst_n_core;
  logic clk_core;
  logic scan_en_core;
  logic test_mode_core;
  logic [3:0] scan_in_core;
  logic [3:0] ring_out_core;
  logic ring_out_frame_core;
  logic irq_core;
  logic [3:0] scan_out_core;

  // SIGNAL PADS
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_core));
  sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(smp_data_core[0]));
  sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(smp_data_core[1]));
  sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(smp_data_core[2]));
  sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(smp_data_core[3]));
  sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(smp_data_core[4]));
  sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(smp_data_core[5]));
  sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(smp_data_core[6]));
  sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(smp_data_core[7]));
  sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(smp_valid_core));
  sg13g2_IOPadIn u_pad_smp_chan_0 (.pad(smp_chan[0]), .p2c(smp_chan_core[0]));
  sg13g2_IOPadIn u_pad_smp_chan_1 (.pad(smp_chan[1]), .p2c(smp_chan_core[1]));
  sg13g2_IOPadIn u_pad_smp_first (.pad(smp_first), .p2c(smp_first_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_in_0 (.pad(ring_in[0]), .p2c(ring_in_core[0]));
  sg13g2_IOPadIn u_pad_ring_in_1 (.pad(ring_in[1]), .p2c(ring_in_core[1]));
  sg13g2_IOPadIn u_pad_ring_in_2 (.pad(ring_in[2]), .p2c(ring_in_core[2]));
  sg13g2_IOPadIn u_pad_ring_in_3 (.pad(ring_in[3]), .p2c(ring_in_core[3]));
  sg13g2_IOPadIn u_pad_ring_in_frame (.pad(ring_in_frame), .p2c(ring_in_frame_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadOut16mA u_pad_ring_out_0 (.pad(ring_out[0]), .c2p(ring_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_ring_out_1 (.pad(ring_out[1]), .c2p(ring_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_ring_out_2 (.pad(ring_out[2]), .c2p(ring_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_ring_out_3 (.pad(ring_out[3]), .c2p(ring_out_core[3]));
  sg13g2_IOPadOut16mA u_pad_ring_out_frame (.pad(ring_out_frame), .c2p(ring_out_frame_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_4 ();

  // CORE
  lapwing_core u_core (
    .smp_clk        (smp_clk_core),
    .smp_data       (smp_data_core),
    .smp_valid      (smp_valid_core),
    .smp_chan       (smp_chan_core),
    .smp_first      (smp_first_core),
    .ring_clk       (ring_clk_core),
    .ring_in        (ring_in_core),
    .ring_in_frame  (ring_in_frame_core),
    .rst_n          (rst_n_core),
    .clk            (clk_core),
    .scan_en        (scan_en_core),
    .test_mode      (test_mode_core),
    .scan_in        (scan_in_core),
    .ring_out       (ring_out_core),
    .ring_out_frame (ring_out_frame_core),
    .irq            (irq_core),
    .scan_out       (scan_out_core)
  );

endmodule
