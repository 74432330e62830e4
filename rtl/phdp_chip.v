// Chip top: pad ring, test access port, boundary register and the core.
module phdp_chip (
  input         core_clk,
  input         rst_n,
  input         enc_pulse,
  input         test_mode,
  input         scan_en,
  input         tck,
  input         tms,
  input         tdi,
  output        tdo,
  input         trst_n,
  input         link_clk,
  input         link_valid,
  input  [31:0] link_data,
  output        link_credit,
  output        head_clk,
  output [19:0] head_data,
  output [3:0]  head_fire
);

  localparam [63:0] OUTPUT_CELLS = 64'h8000_0000_1fff_fff0;   // cells 4 to 28 and 63

  // pad side of the signal pads
  wire        core_clk_pad;
  wire        rst_n_pad;
  wire        enc_pulse_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire        tck_pad;
  wire        tms_pad;
  wire        tdi_pad;
  wire        trst_n_pad;
  wire        link_clk_pad;
  wire        link_valid_pad;
  wire [31:0] link_data_pad;
  wire        tdo_pad;
  wire        tdo_enable;
  wire        link_credit_pad;
  wire        head_clk_pad;
  wire [19:0] head_data_pad;
  wire [3:0]  head_fire_pad;

  // core side of the boundary cells
  wire        core_clk_core;
  wire        rst_n_core;
  wire        enc_pulse_core;
  wire        scan_en_core;
  wire        link_clk_core;
  wire        link_valid_core;
  wire [31:0] link_data_core;
  wire        link_credit_core;
  wire        head_clk_core;
  wire [19:0] head_data_core;
  wire [3:0]  head_fire_core;
  wire [19:0] head_data_system;
  wire [8:0]  scan_out;
  wire        scan_enable;

  // test access port and boundary register
  wire        boundary_capture;
  wire        boundary_shift;
  wire        boundary_update;
  wire        extest;
  wire [64:0] boundary_chain;
  wire [63:0] cell_data_in;
  wire [63:0] cell_data_out;
  wire        mbist_request;
  wire        snapshot_request;
  wire        snapshot_answer;
  wire        snapshot_fresh;
  wire        snapshot_fresh_tap;
  wire [62:0] status_snapshot;
  wire [14:0] mbist_snapshot;

  // SIGNAL PADS
  sg13g2_IOPadIn        pad_core_clk         (.pad (core_clk), .p2c (core_clk_pad));
  sg13g2_IOPadIn        pad_rst_n            (.pad (rst_n), .p2c (rst_n_pad));
  sg13g2_IOPadIn        pad_enc_pulse        (.pad (enc_pulse), .p2c (enc_pulse_pad));
  sg13g2_IOPadIn        pad_test_mode        (.pad (test_mode), .p2c (test_mode_pad));
  sg13g2_IOPadIn        pad_scan_en          (.pad (scan_en), .p2c (scan_en_pad));
  sg13g2_IOPadIn        pad_tck              (.pad (tck), .p2c (tck_pad));
  sg13g2_IOPadIn        pad_tms              (.pad (tms), .p2c (tms_pad));
  sg13g2_IOPadIn        pad_tdi              (.pad (tdi), .p2c (tdi_pad));
  sg13g2_IOPadIn        pad_trst_n           (.pad (trst_n), .p2c (trst_n_pad));
  sg13g2_IOPadIn        pad_link_clk         (.pad (link_clk), .p2c (link_clk_pad));
  sg13g2_IOPadIn        pad_link_valid       (.pad (link_valid), .p2c (link_valid_pad));
  sg13g2_IOPadIn        pad_link_data_0      (.pad (link_data[0]), .p2c (link_data_pad[0]));
  sg13g2_IOPadIn        pad_link_data_1      (.pad (link_data[1]), .p2c (link_data_pad[1]));
  sg13g2_IOPadIn        pad_link_data_2      (.pad (link_data[2]), .p2c (link_data_pad[2]));
  sg13g2_IOPadIn        pad_link_data_3      (.pad (link_data[3]), .p2c (link_data_pad[3]));
  sg13g2_IOPadIn        pad_link_data_4      (.pad (link_data[4]), .p2c (link_data_pad[4]));
  sg13g2_IOPadIn        pad_link_data_5      (.pad (link_data[5]), .p2c (link_data_pad[5]));
  sg13g2_IOPadIn        pad_link_data_6      (.pad (link_data[6]), .p2c (link_data_pad[6]));
  sg13g2_IOPadIn        pad_link_data_7      (.pad (link_data[7]), .p2c (link_data_pad[7]));
  sg13g2_IOPadIn        pad_link_data_8      (.pad (link_data[8]), .p2c (link_data_pad[8]));
  sg13g2_IOPadIn        pad_link_data_9      (.pad (link_data[9]), .p2c (link_data_pad[9]));
  sg13g2_IOPadIn        pad_link_data_10     (.pad (link_data[10]), .p2c (link_data_pad[10]));
  sg13g2_IOPadIn        pad_link_data_11     (.pad (link_data[11]), .p2c (link_data_pad[11]));
  sg13g2_IOPadIn        pad_link_data_12     (.pad (link_data[12]), .p2c (link_data_pad[12]));
  sg13g2_IOPadIn        pad_link_data_13     (.pad (link_data[13]), .p2c (link_data_pad[13]));
  sg13g2_IOPadIn        pad_link_data_14     (.pad (link_data[14]), .p2c (link_data_pad[14]));
  sg13g2_IOPadIn        pad_link_data_15     (.pad (link_data[15]), .p2c (link_data_pad[15]));
  sg13g2_IOPadIn        pad_link_data_16     (.pad (link_data[16]), .p2c (link_data_pad[16]));
  sg13g2_IOPadIn        pad_link_data_17     (.pad (link_data[17]), .p2c (link_data_pad[17]));
  sg13g2_IOPadIn        pad_link_data_18     (.pad (link_data[18]), .p2c (link_data_pad[18]));
  sg13g2_IOPadIn        pad_link_data_19     (.pad (link_data[19]), .p2c (link_data_pad[19]));
  sg13g2_IOPadIn        pad_link_data_20     (.pad (link_data[20]), .p2c (link_data_pad[20]));
  sg13g2_IOPadIn        pad_link_data_21     (.pad (link_data[21]), .p2c (link_data_pad[21]));
  sg13g2_IOPadIn        pad_link_data_22     (.pad (link_data[22]), .p2c (link_data_pad[22]));
  sg13g2_IOPadIn        pad_link_data_23     (.pad (link_data[23]), .p2c (link_data_pad[23]));
  sg13g2_IOPadIn        pad_link_data_24     (.pad (link_data[24]), .p2c (link_data_pad[24]));
  sg13g2_IOPadIn        pad_link_data_25     (.pad (link_data[25]), .p2c (link_data_pad[25]));
  sg13g2_IOPadIn        pad_link_data_26     (.pad (link_data[26]), .p2c (link_data_pad[26]));
  sg13g2_IOPadIn        pad_link_data_27     (.pad (link_data[27]), .p2c (link_data_pad[27]));
  sg13g2_IOPadIn        pad_link_data_28     (.pad (link_data[28]), .p2c (link_data_pad[28]));
  sg13g2_IOPadIn        pad_link_data_29     (.pad (link_data[29]), .p2c (link_data_pad[29]));
  sg13g2_IOPadIn        pad_link_data_30     (.pad (link_data[30]), .p2c (link_data_pad[30]));
  sg13g2_IOPadIn        pad_link_data_31     (.pad (link_data[31]), .p2c (link_data_pad[31]));
  sg13g2_IOPadTriOut4mA pad_tdo              (.pad (tdo), .c2p (tdo_pad), .c2p_en (tdo_enable));

  sg13g2_IOPadOut16mA   pad_link_credit      (.pad (link_credit), .c2p (link_credit_pad));
  sg13g2_IOPadOut16mA   pad_head_clk         (.pad (head_clk), .c2p (head_clk_pad));
  sg13g2_IOPadOut16mA   pad_head_data_0      (.pad (head_data[0]), .c2p (head_data_pad[0]));
  sg13g2_IOPadOut16mA   pad_head_data_1      (.pad (head_data[1]), .c2p (head_data_pad[1]));
  sg13g2_IOPadOut16mA   pad_head_data_2      (.pad (head_data[2]), .c2p (head_data_pad[2]));
  sg13g2_IOPadOut16mA   pad_head_data_3      (.pad (head_data[3]), .c2p (head_data_pad[3]));
  sg13g2_IOPadOut16mA   pad_head_data_4      (.pad (head_data[4]), .c2p (head_data_pad[4]));
  sg13g2_IOPadOut16mA   pad_head_data_5      (.pad (head_data[5]), .c2p (head_data_pad[5]));
  sg13g2_IOPadOut16mA   pad_head_data_6      (.pad (head_data[6]), .c2p (head_data_pad[6]));
  sg13g2_IOPadOut16mA   pad_head_data_7      (.pad (head_data[7]), .c2p (head_data_pad[7]));
  sg13g2_IOPadOut16mA   pad_head_data_8      (.pad (head_data[8]), .c2p (head_data_pad[8]));
  sg13g2_IOPadOut16mA   pad_head_data_9      (.pad (head_data[9]), .c2p (head_data_pad[9]));
  sg13g2_IOPadOut16mA   pad_head_data_10     (.pad (head_data[10]), .c2p (head_data_pad[10]));
  sg13g2_IOPadOut16mA   pad_head_data_11     (.pad (head_data[11]), .c2p (head_data_pad[11]));
  sg13g2_IOPadOut16mA   pad_head_data_12     (.pad (head_data[12]), .c2p (head_data_pad[12]));
  sg13g2_IOPadOut16mA   pad_head_data_13     (.pad (head_data[13]), .c2p (head_data_pad[13]));
  sg13g2_IOPadOut16mA   pad_head_data_14     (.pad (head_data[14]), .c2p (head_data_pad[14]));
  sg13g2_IOPadOut16mA   pad_head_data_15     (.pad (head_data[15]), .c2p (head_data_pad[15]));
  sg13g2_IOPadOut16mA   pad_head_data_16     (.pad (head_data[16]), .c2p (head_data_pad[16]));
  sg13g2_IOPadOut16mA   pad_head_data_17     (.pad (head_data[17]), .c2p (head_data_pad[17]));
  sg13g2_IOPadOut16mA   pad_head_data_18     (.pad (head_data[18]), .c2p (head_data_pad[18]));
  sg13g2_IOPadOut16mA   pad_head_data_19     (.pad (head_data[19]), .c2p (head_data_pad[19]));
  sg13g2_IOPadOut16mA   pad_head_fire_0      (.pad (head_fire[0]), .c2p (head_fire_pad[0]));
  sg13g2_IOPadOut16mA   pad_head_fire_1      (.pad (head_fire[1]), .c2p (head_fire_pad[1]));
  sg13g2_IOPadOut16mA   pad_head_fire_2      (.pad (head_fire[2]), .c2p (head_fire_pad[2]));
  sg13g2_IOPadOut16mA   pad_head_fire_3      (.pad (head_fire[3]), .c2p (head_fire_pad[3]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd   pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss   pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();

  // TEST ACCESS PORT
  jtag_tap u_tap (
    .tck                 (tck_pad),
    .trst_n              (trst_n_pad),
    .tms                 (tms_pad),
    .tdi                 (tdi_pad),
    .tdo                 (tdo_pad),
    .tdo_enable          (tdo_enable),
    .boundary_capture    (boundary_capture),
    .boundary_shift      (boundary_shift),
    .boundary_update     (boundary_update),
    .extest              (extest),
    .boundary_serial_out (boundary_chain[0]),
    .mbist_request       (mbist_request),
    .snapshot_request    (snapshot_request),
    .snapshot_answer     (snapshot_answer),
    .snapshot_fresh      (snapshot_fresh_tap),
    .status_snapshot     (status_snapshot),
    .mbist_snapshot      (mbist_snapshot)
  );

  // BOUNDARY REGISTER
  // Cell 0 is next to tdo, so the chain runs from tdi into cell 63 and out of cell 0.
  assign boundary_chain[64] = tdi_pad;

  assign cell_data_in[3:0] = {scan_en_pad, enc_pulse_pad, rst_n_pad, core_clk_pad};
  assign cell_data_in[7:4] = head_fire_core;
  assign cell_data_in[17:8] = head_data_system[19:10];
  assign cell_data_in[18] = head_clk_core;
  assign cell_data_in[28:19] = head_data_system[9:0];
  assign cell_data_in[44:29] = link_data_pad[31:16];
  assign cell_data_in[46:45] = {link_valid_pad, link_clk_pad};
  assign cell_data_in[62:47] = {link_data_pad[0], link_data_pad[1], link_data_pad[2], link_data_pad[3],
                                link_data_pad[4], link_data_pad[5], link_data_pad[6], link_data_pad[7],
                                link_data_pad[8], link_data_pad[9], link_data_pad[10], link_data_pad[11],
                                link_data_pad[12], link_data_pad[13], link_data_pad[14], link_data_pad[15]};
  assign cell_data_in[63] = link_credit_core;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_boundary
      if (OUTPUT_CELLS[index]) begin : g_output
        bsr_output_cell u_cell (
          .tck        (tck_pad),
          .capture    (boundary_capture),
          .shift      (boundary_shift),
          .update     (boundary_update),
          .extest     (extest),
          .serial_in  (boundary_chain[index + 1]),
          .data_in    (cell_data_in[index]),
          .data_out   (cell_data_out[index]),
          .serial_out (boundary_chain[index])
        );
      end else begin : g_input
        bsr_input_cell u_cell (
          .tck        (tck_pad),
          .capture    (boundary_capture),
          .shift      (boundary_shift),
          .serial_in  (boundary_chain[index + 1]),
          .data_in    (cell_data_in[index]),
          .data_out   (cell_data_out[index]),
          .serial_out (boundary_chain[index])
        );
      end
    end
  endgenerate

  assign core_clk_core = cell_data_out[0];
  assign rst_n_core = cell_data_out[1];
  assign enc_pulse_core = cell_data_out[2];
  assign scan_en_core = cell_data_out[3];
  assign head_fire_pad = cell_data_out[7:4];
  assign head_data_pad[19:10] = cell_data_out[17:8];
  assign head_clk_pad = cell_data_out[18];
  assign head_data_pad[9:0] = cell_data_out[28:19];
  assign link_data_core[31:16] = cell_data_out[44:29];
  assign link_clk_core = cell_data_out[45];
  assign link_valid_core = cell_data_out[46];
  assign link_data_core[15:0] = {cell_data_out[47], cell_data_out[48], cell_data_out[49], cell_data_out[50],
                                 cell_data_out[51], cell_data_out[52], cell_data_out[53], cell_data_out[54],
                                 cell_data_out[55], cell_data_out[56], cell_data_out[57], cell_data_out[58],
                                 cell_data_out[59], cell_data_out[60], cell_data_out[61], cell_data_out[62]};
  assign link_credit_pad = cell_data_out[63];

  // TEST MUXES
  // The scan outputs take the head pads ahead of the boundary cells, so EXTEST still owns the pads.
  assign head_data_system = test_mode_pad ? {head_data_core[19:9], scan_out} : head_data_core;
  assign scan_enable = scan_en_core && test_mode_pad;

  // The core's fresh level clears the TAP's synchroniser asynchronously. In test mode its flop shifts with
  // a scan chain, so the level is held high there, as the pin takes over the other asynchronous resets.
  assign snapshot_fresh_tap = snapshot_fresh || test_mode_pad;

  // CORE
  phdp_core u_core (
    .core_clk         (core_clk_core),
    .link_clk         (link_clk_core),
    .rst_n            (rst_n_core),
    .test_mode        (test_mode_pad),
    .scan_en          (scan_enable),
    .scan_in          (link_data_core[8:0]),
    .scan_out         (scan_out),
    .link_valid       (link_valid_core),
    .link_data        (link_data_core),
    .link_credit      (link_credit_core),
    .enc_pulse        (enc_pulse_core),
    .head_clk         (head_clk_core),
    .head_data        (head_data_core),
    .head_fire        (head_fire_core),
    .mbist_request    (mbist_request),
    .snapshot_request (snapshot_request),
    .snapshot_answer  (snapshot_answer),
    .snapshot_fresh   (snapshot_fresh),
    .status_snapshot  (status_snapshot),
    .mbist_snapshot   (mbist_snapshot)
  );

endmodule
