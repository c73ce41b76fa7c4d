// Pisgah-BoW top: four slice partitions, deskew, lane scramblers, rate-match FIFOs and lane transmitters.
module pisgah_bow (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_slc0,
  input  logic         clk_slc1,
  input  logic         clk_slc2,
  input  logic         clk_slc3,
  input  logic         rst_slc0_n,
  input  logic         rst_slc1_n,
  input  logic         rst_slc2_n,
  input  logic         rst_slc3_n,
  input  logic [151:0] slc0_data,
  input  logic [151:0] slc1_data,
  input  logic [151:0] slc2_data,
  input  logic [151:0] slc3_data,
  input  logic         clk_ser,
  input  logic         rst_ser_n,
  output logic [63:0]  ln0_data,
  output logic [63:0]  ln1_data,
  output logic [63:0]  ln2_data,
  output logic [63:0]  ln3_data,
  output logic [63:0]  ln4_data,
  output logic [63:0]  ln5_data,
  output logic [63:0]  ln6_data,
  output logic [63:0]  ln7_data,
  output logic [1:0]   ln0_hdr,
  output logic [1:0]   ln1_hdr,
  output logic [1:0]   ln2_hdr,
  output logic [1:0]   ln3_hdr,
  output logic [1:0]   ln4_hdr,
  output logic [1:0]   ln5_hdr,
  output logic [1:0]   ln6_hdr,
  output logic [1:0]   ln7_hdr,
  output logic [31:0]  st_data,
  output logic [3:0]   st_lock,
  output logic         st_aligned,
  output logic         st_error,
  input  logic         clk_test,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // CLOCKS AND RESETS
  logic              core_clock;
  logic              ser_clock;
  logic [3:0]        slice_clock;
  logic [3:0][151:0] slice_word;       // slice pins registered in the west strip
  logic              core_reset_n;
  logic              ser_reset_n;

  // PARTITION PORTS
  logic [3:0][127:0] eb_data;
  logic [3:0]        eb_valid;
  logic [3:0]        eb_marker;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0][31:0]  sts_rdata;
  logic [3:0]        sts_lock;
  logic [3:0]        sts_busy;
  logic [3:0]        sts_error;

  // DESKEW
  logic              restart;
  logic [3:0][6:0]   write_count;
  logic [3:0]        started;
  logic [3:0]        advance;
  logic [3:0][6:0]   read_count;
  logic [3:0][5:0]   read_address;
  logic [3:0][127:0] deskew_data;
  logic              aligned;
  logic              deskew_error;
  logic              realign;

  // LANES
  logic [3:0]        shift;
  logic [3:0]        emit;
  logic [3:0]        packet_load;
  logic [7:0][63:0]  block;
  logic [7:0][63:0]  fifo_data;
  logic              room;
  logic              write_enable;
  logic              write_clear;
  logic [7:0]        dropped;
  logic              serial_held;
  logic              grant;
  logic              read_clear;

  // STATUS
  logic [11:0]       status_select;
  logic [31:0]       register_value;
  logic              error_any;

  // CLOCK MUXES
  // Every functional clock passes a test mux before its first use, the partitions' clock pins included.
  clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_ser_clock_mux (
    .clk_func  (clk_ser),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (ser_clock)
  );

  clock_mux u_slc0_clock_mux (
    .clk_func  (clk_slc0),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (slice_clock[0])
  );

  clock_mux u_slc1_clock_mux (
    .clk_func  (clk_slc1),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (slice_clock[1])
  );

  clock_mux u_slc2_clock_mux (
    .clk_func  (clk_slc2),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (slice_clock[2])
  );

  clock_mux u_slc3_clock_mux (
    .clk_func  (clk_slc3),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (slice_clock[3])
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_ser_reset_sync (
    .clk        (ser_clock),
    .rst_n      (rst_ser_n),
    .test_mode  (test_mode),
    .rst_sync_n (ser_reset_n)
  );

  // SLICE INPUT REGISTERS
  // The slice wires are registered at the top on their own clock, so that the port budgets count from
  // registers that the top's tree reaches, and the partition takes them over a short internal path.
  slice_input u_slc0_input (
    .clk  (slice_clock[0]),
    .pins (slc0_data),
    .word (slice_word[0])
  );

  slice_input u_slc1_input (
    .clk  (slice_clock[1]),
    .pins (slc1_data),
    .word (slice_word[1])
  );

  slice_input u_slc2_input (
    .clk  (slice_clock[2]),
    .pins (slc2_data),
    .word (slice_word[2])
  );

  slice_input u_slc3_input (
    .clk  (slice_clock[3]),
    .pins (slc3_data),
    .word (slice_word[3])
  );

  // SLICE PARTITIONS
  // The partitions take the raw reset ports and synchronize them inside.
  bow_slice u_slice0 (
    .clk_slc    (slice_clock[0]),
    .rst_slc_n  (rst_slc0_n),
    .sl_data    (slice_word[0]),
    .clk_core   (core_clock),
    .rst_core_n (rst_core_n),
    .eb_data    (eb_data[0]),
    .eb_valid   (eb_valid[0]),
    .eb_marker  (eb_marker[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rsel   (status_select[3:0]),
    .sts_rdata  (sts_rdata[0]),
    .sts_lock   (sts_lock[0]),
    .sts_busy   (sts_busy[0]),
    .sts_error  (sts_error[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  bow_slice u_slice1 (
    .clk_slc    (slice_clock[1]),
    .rst_slc_n  (rst_slc1_n),
    .sl_data    (slice_word[1]),
    .clk_core   (core_clock),
    .rst_core_n (rst_core_n),
    .eb_data    (eb_data[1]),
    .eb_valid   (eb_valid[1]),
    .eb_marker  (eb_marker[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rsel   (status_select[3:0]),
    .sts_rdata  (sts_rdata[1]),
    .sts_lock   (sts_lock[1]),
    .sts_busy   (sts_busy[1]),
    .sts_error  (sts_error[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  bow_slice u_slice2 (
    .clk_slc    (slice_clock[2]),
    .rst_slc_n  (rst_slc2_n),
    .sl_data    (slice_word[2]),
    .clk_core   (core_clock),
    .rst_core_n (rst_core_n),
    .eb_data    (eb_data[2]),
    .eb_valid   (eb_valid[2]),
    .eb_marker  (eb_marker[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rsel   (status_select[3:0]),
    .sts_rdata  (sts_rdata[2]),
    .sts_lock   (sts_lock[2]),
    .sts_busy   (sts_busy[2]),
    .sts_error  (sts_error[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  bow_slice u_slice3 (
    .clk_slc    (slice_clock[3]),
    .rst_slc_n  (rst_slc3_n),
    .sl_data    (slice_word[3]),
    .clk_core   (core_clock),
    .rst_core_n (rst_core_n),
    .eb_data    (eb_data[3]),
    .eb_valid   (eb_valid[3]),
    .eb_marker  (eb_marker[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rsel   (status_select[3:0]),
    .sts_rdata  (sts_rdata[3]),
    .sts_lock   (sts_lock[3]),
    .sts_busy   (sts_busy[3]),
    .sts_error  (sts_error[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The flow stitches the top's own chains from scan_in[19:16] to scan_out[19:16].
  assign scan_out[19:16] = 4'd0;

  // DESKEW BUFFERS
  deskew_buffer u_deskew0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .word         (eb_data[0]),
    .word_valid   (eb_valid[0]),
    .word_marker  (eb_marker[0]),
    .locked       (sts_lock[0]),
    .advance      (advance[0]),
    .read_entry   (read_count[0][5:0]),
    .read_address (read_address[0]),
    .read_data    (deskew_data[0]),
    .write_count  (write_count[0]),
    .started      (started[0])
  );

  deskew_buffer u_deskew1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .word         (eb_data[1]),
    .word_valid   (eb_valid[1]),
    .word_marker  (eb_marker[1]),
    .locked       (sts_lock[1]),
    .advance      (advance[1]),
    .read_entry   (read_count[1][5:0]),
    .read_address (read_address[1]),
    .read_data    (deskew_data[1]),
    .write_count  (write_count[1]),
    .started      (started[1])
  );

  deskew_buffer u_deskew2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .word         (eb_data[2]),
    .word_valid   (eb_valid[2]),
    .word_marker  (eb_marker[2]),
    .locked       (sts_lock[2]),
    .advance      (advance[2]),
    .read_entry   (read_count[2][5:0]),
    .read_address (read_address[2]),
    .read_data    (deskew_data[2]),
    .write_count  (write_count[2]),
    .started      (started[2])
  );

  deskew_buffer u_deskew3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .word         (eb_data[3]),
    .word_valid   (eb_valid[3]),
    .word_marker  (eb_marker[3]),
    .locked       (sts_lock[3]),
    .advance      (advance[3]),
    .read_entry   (read_count[3][5:0]),
    .read_address (read_address[3]),
    .read_data    (deskew_data[3]),
    .write_count  (write_count[3]),
    .started      (started[3])
  );

  // DESKEW READ CONTROL
  deskew_ctrl u_deskew_ctrl (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .write_count  (write_count),
    .started      (started),
    .locked       (sts_lock),
    .realign      (realign),
    .room         (room),
    .restart      (restart),
    .advance      (advance),
    .read_count   (read_count),
    .read_address (read_address),
    .aligned      (aligned),
    .deskew_error (deskew_error)
  );

  // FRAME TRACKING PER BAND
  // Bit 0 of slice 0's header gives the frame type to every band in the cycle that the header is read.
  frame_ctrl u_frame0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .advance      (advance[0]),
    .word_address (read_count[0][5:0]),
    .header_type  (deskew_data[0][0]),
    .shift        (shift[0]),
    .emit         (emit[0]),
    .packet_load  (packet_load[0])
  );

  frame_ctrl u_frame1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .advance      (advance[1]),
    .word_address (read_count[1][5:0]),
    .header_type  (deskew_data[0][0]),
    .shift        (shift[1]),
    .emit         (emit[1]),
    .packet_load  (packet_load[1])
  );

  frame_ctrl u_frame2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .advance      (advance[2]),
    .word_address (read_count[2][5:0]),
    .header_type  (deskew_data[0][0]),
    .shift        (shift[2]),
    .emit         (emit[2]),
    .packet_load  (packet_load[2])
  );

  frame_ctrl u_frame3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .advance      (advance[3]),
    .word_address (read_count[3][5:0]),
    .header_type  (deskew_data[0][0]),
    .shift        (shift[3]),
    .emit         (emit[3]),
    .packet_load  (packet_load[3])
  );

  // LANE SCRAMBLERS
  lane_scrambler u_lane0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[0][63:0]),
    .shift        (shift[0]),
    .emit         (emit[0]),
    .write_enable (write_enable),
    .block        (block[0])
  );

  lane_scrambler u_lane1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[0][127:64]),
    .shift        (shift[0]),
    .emit         (emit[0]),
    .write_enable (write_enable),
    .block        (block[1])
  );

  lane_scrambler u_lane2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[1][63:0]),
    .shift        (shift[1]),
    .emit         (emit[1]),
    .write_enable (write_enable),
    .block        (block[2])
  );

  lane_scrambler u_lane3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[1][127:64]),
    .shift        (shift[1]),
    .emit         (emit[1]),
    .write_enable (write_enable),
    .block        (block[3])
  );

  lane_scrambler u_lane4 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[2][63:0]),
    .shift        (shift[2]),
    .emit         (emit[2]),
    .write_enable (write_enable),
    .block        (block[4])
  );

  lane_scrambler u_lane5 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[2][127:64]),
    .shift        (shift[2]),
    .emit         (emit[2]),
    .write_enable (write_enable),
    .block        (block[5])
  );

  lane_scrambler u_lane6 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[3][63:0]),
    .shift        (shift[3]),
    .emit         (emit[3]),
    .write_enable (write_enable),
    .block        (block[6])
  );

  lane_scrambler u_lane7 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_data    (deskew_data[3][127:64]),
    .shift        (shift[3]),
    .emit         (emit[3]),
    .write_enable (write_enable),
    .block        (block[7])
  );

  // RATE-MATCH FIFOS
  rate_fifo u_fifo0 (
    .write_clock  (core_clock),
    .emit         (emit[0]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[0]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[0])
  );

  rate_fifo u_fifo1 (
    .write_clock  (core_clock),
    .emit         (emit[0]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[1]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[1])
  );

  rate_fifo u_fifo2 (
    .write_clock  (core_clock),
    .emit         (emit[1]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[2]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[2])
  );

  rate_fifo u_fifo3 (
    .write_clock  (core_clock),
    .emit         (emit[1]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[3]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[3])
  );

  rate_fifo u_fifo4 (
    .write_clock  (core_clock),
    .emit         (emit[2]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[4]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[4])
  );

  rate_fifo u_fifo5 (
    .write_clock  (core_clock),
    .emit         (emit[2]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[5]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[5])
  );

  rate_fifo u_fifo6 (
    .write_clock  (core_clock),
    .emit         (emit[3]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[6]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[6])
  );

  rate_fifo u_fifo7 (
    .write_clock  (core_clock),
    .emit         (emit[3]),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .write_data   (block[7]),
    .read_clock   (ser_clock),
    .read_grant   (grant),
    .read_clear   (read_clear),
    .read_data    (fifo_data[7])
  );

  // FIFO POINTERS AND RESET HANDSHAKE
  fifo_ctrl u_fifo_ctrl (
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .emit         (emit[1]),
    .room         (room),
    .write_enable (write_enable),
    .write_clear  (write_clear),
    .dropped      (dropped),
    .serial_held  (serial_held),
    .ser_clock    (ser_clock),
    .ser_reset_n  (ser_reset_n),
    .grant        (grant),
    .read_clear   (read_clear)
  );

  // LANE TRANSMITTERS
  pcs_tx #(
    .LANE (8'd0)
  ) u_pcs0 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[0]),
    .lane_data   (ln0_data),
    .lane_header (ln0_hdr)
  );

  pcs_tx #(
    .LANE (8'd1)
  ) u_pcs1 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[1]),
    .lane_data   (ln1_data),
    .lane_header (ln1_hdr)
  );

  pcs_tx #(
    .LANE (8'd2)
  ) u_pcs2 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[2]),
    .lane_data   (ln2_data),
    .lane_header (ln2_hdr)
  );

  pcs_tx #(
    .LANE (8'd3)
  ) u_pcs3 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[3]),
    .lane_data   (ln3_data),
    .lane_header (ln3_hdr)
  );

  pcs_tx #(
    .LANE (8'd4)
  ) u_pcs4 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[4]),
    .lane_data   (ln4_data),
    .lane_header (ln4_hdr)
  );

  pcs_tx #(
    .LANE (8'd5)
  ) u_pcs5 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[5]),
    .lane_data   (ln5_data),
    .lane_header (ln5_hdr)
  );

  pcs_tx #(
    .LANE (8'd6)
  ) u_pcs6 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[6]),
    .lane_data   (ln6_data),
    .lane_header (ln6_hdr)
  );

  pcs_tx #(
    .LANE (8'd7)
  ) u_pcs7 (
    .clk         (ser_clock),
    .rst_n       (ser_reset_n),
    .grant       (grant),
    .read_data   (fifo_data[7]),
    .lane_data   (ln7_data),
    .lane_header (ln7_hdr)
  );

  // CONFIGURATION
  config_decode u_config (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .packet_load     (packet_load[0]),
    .packet_word     (deskew_data[0][63:0]),
    .locked          (sts_lock),
    .aligned         (aligned),
    .serial_held     (serial_held),
    .deskew_error    (deskew_error),
    .lane_dropped    (dropped),
    .partition_busy  (sts_busy),
    .partition_error (sts_error),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .realign         (realign),
    .status_select   (status_select),
    .register_value  (register_value),
    .error_any       (error_any)
  );

  // STATUS OUTPUTS
  status u_status (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .status_select   (status_select[11:4]),
    .register_value  (register_value),
    .partition_value (sts_rdata),
    .locked          (sts_lock),
    .aligned         (aligned),
    .error_any       (error_any),
    .st_data         (st_data),
    .st_lock         (st_lock),
    .st_aligned      (st_aligned),
    .st_error        (st_error)
  );

  // ASSERTIONS
  // Band copies of the read pointer and of the frame tracking must agree in every cycle.
  assert property (@(posedge core_clock) disable iff (!core_reset_n)
    read_count[0] == read_count[1] && read_count[0] == read_count[2] && read_count[0] == read_count[3]);

  assert property (@(posedge core_clock) disable iff (!core_reset_n)
    advance == 4'h0 || advance == 4'hF);

  assert property (@(posedge core_clock) disable iff (!core_reset_n)
    (shift == 4'h0 || shift == 4'hF) && (emit == 4'h0 || emit == 4'hF) && (packet_load == 4'h0 || packet_load == 4'hF));

  for (genvar s = 0; s < 4; s++) begin : g_deskew_check
    // An entry is consumed only if the previous cycle's write count already held it, so that its write came at
    // least one edge before the edge that read it.
    assert property (@(posedge core_clock) disable iff (!core_reset_n)
      !advance[s] || (7'($past(write_count[s]) - read_count[s]) != 7'd0 && 7'($past(write_count[s]) - read_count[s]) < 7'd64));

    // Unread entries never exceed the buffer, so no write lands on one.
    assert property (@(posedge core_clock) disable iff (!core_reset_n)
      7'(write_count[s] - read_count[s]) < 7'd64);
  end

endmodule
