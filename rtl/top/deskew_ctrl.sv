// Deskew read control with a read pointer per band, the occupancy and lead checks and realignment.
module deskew_ctrl #(
  parameter int MAX_OCCUPANCY = 48,
  parameter int MAX_LEAD = 28             // 24 words of skew at the pins, 4 of elastic-buffer fill and skip timing
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][6:0] write_count,
  input  logic [3:0]      started,
  input  logic [3:0]      locked,
  input  logic            realign,        // CONTROL.realign
  input  logic            room,
  output logic            restart,        // clears every write and read count
  output logic [3:0]      advance,
  output logic [3:0][6:0] read_count,
  output logic [3:0][5:0] read_address,
  output logic            aligned,
  output logic            deskew_error
);

  logic [3:0]      locked_q;
  logic [3:0]      started_q;
  logic [3:0][6:0] occupancy;
  logic            check_valid;      // all four slices started
  logic            hunt_valid;       // some slice still waits for its marker
  logic [3:0]      over_full;
  logic [3:0]      hunt_late;
  logic            lead_error;
  logic            error_found;
  logic            hunt_timeout;
  logic            hunt_retry;       // the previous alignment attempt timed out

  // READ POINTER COPIES
  read_pointer u_pointer0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .write_count  (write_count),
    .room         (room),
    .advance      (advance[0]),
    .read_count   (read_count[0]),
    .read_address (read_address[0])
  );

  read_pointer u_pointer1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .write_count  (write_count),
    .room         (room),
    .advance      (advance[1]),
    .read_count   (read_count[1]),
    .read_address (read_address[1])
  );

  read_pointer u_pointer2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .write_count  (write_count),
    .room         (room),
    .advance      (advance[2]),
    .read_count   (read_count[2]),
    .read_address (read_address[2])
  );

  read_pointer u_pointer3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .write_count  (write_count),
    .room         (room),
    .advance      (advance[3]),
    .read_count   (read_count[3]),
    .read_address (read_address[3])
  );

  // OCCUPANCY STAGE
  // The four read pointer copies are equal, so the check takes the one nearest the centre.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      occupancy[s] <= write_count[s] - read_count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 4'd0;
      started_q <= 4'd0;
      check_valid <= 1'b0;
      hunt_valid <= 1'b0;
    end else begin
      locked_q <= locked;
      started_q <= started;
      check_valid <= !restart && &started;
      hunt_valid <= !restart && !(&started);
    end
  end

  // OCCUPANCY AND LEAD CHECKS
  always_comb begin
    lead_error = 1'b0;
    for (int s = 0; s < 4; s++) begin
      over_full[s] = occupancy[s] > 7'(MAX_OCCUPANCY);
      hunt_late[s] = started_q[s] && occupancy[s] > 7'(MAX_LEAD);
      for (int t = 0; t < 4; t++) begin
        if (occupancy[s] > occupancy[t] && occupancy[s] - occupancy[t] > 7'(MAX_LEAD)) begin
          lead_error = 1'b1;
        end
      end
    end
  end

  // A slice that runs more than the allowed lead past its marker while another has not started means either that
  // the restart fell between two slices' markers of one frame, or that the skew is too large. The first attempt
  // restarts without an error. A timed-out restart falls outside every skew window, so a second timeout in a row
  // is a lead error.
  assign hunt_timeout = hunt_valid && !restart && |hunt_late;
  assign error_found = (check_valid && !restart && (|over_full || lead_error)) || (hunt_timeout && hunt_retry);

  // REALIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_retry <= 1'b0;
    end else if (hunt_timeout) begin
      hunt_retry <= 1'b1;
    end else if (check_valid || locked_q != 4'hF || realign) begin
      hunt_retry <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
      deskew_error <= 1'b0;
      aligned <= 1'b0;
    end else begin
      restart <= locked_q != 4'hF || realign || error_found || hunt_timeout;
      deskew_error <= error_found;
      aligned <= !restart && &started;
    end
  end

endmodule
