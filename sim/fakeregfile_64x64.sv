// Simulation model of the kit's 64x64 two-clock register file, with the pins of its LEF and Liberty.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  logic [63:0] read_word;

  // EDGE RECORDS
  // The kit does not define a read of the address that the same edge writes, so the model returns X for it and
  // reports it. Each port records its last edge at once, so that the port that runs second in the time step
  // finds the collision whichever order the simulator takes.
  realtime    write_time = -1.0;
  logic [5:0] write_address;
  realtime    read_time = -1.0;
  logic [5:0] read_address;
  longint     reads = 0;
  longint     read_number = 0;          // read shown on rdata_out
  longint     spoiled_read = -1;        // read spoiled by a write that came after it in the time step
  logic       read_spoiled = 1'b0;      // read spoiled by a write that came before it in the time step
  longint     collisions = 0;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        spoiled_read <= reads;
        collisions++;
        $error("%m: address %0d read and written on one edge (%0d collisions)", waddr_in, collisions);
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      reads++;
      read_time = $realtime;
      read_address = raddr_in;
      read_word <= mem[raddr_in];
      read_number <= reads;
      read_spoiled <= write_time == $realtime && write_address == raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        collisions++;
        $error("%m: address %0d read and written on one edge (%0d collisions)", raddr_in, collisions);
      end
    end
  end

  assign rdata_out = (read_spoiled || spoiled_read == read_number) ? 'x : read_word;

endmodule
