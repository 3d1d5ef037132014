// Packet beat buffer

module dlfb_ingress
  import dlfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // beats from the port flops
  input  logic                     pkt_valid,
  input  logic [PKT_BITS-1:0]      pkt_data,
  input  logic                     pkt_last,
  input  logic [PKT_USER_BITS-1:0] pkt_user,

  // head beat to the packer
  output logic                     beat_valid,
  output logic [PKT_BITS-1:0]      beat_data,
  output logic                     beat_last,
  output logic [PKT_USER_BITS-1:0] beat_user,
  input  logic                     beat_pop,

  // the beat behind it, for the packer's lookahead
  output logic                     next_valid,
  output logic [PKT_USER_BITS-1:0] next_user
);

  localparam int SELECT_BITS = 64;
  localparam int SELECT_GROUPS = PKT_BITS / SELECT_BITS;

  logic [1:0]               entry_valid;
  logic [1:0]               entry_load;
  logic                     write_ptr;
  logic                     read_ptr;
  logic [PKT_BITS-1:0]      entry_data [2];
  logic                     entry_last [2];
  logic [PKT_USER_BITS-1:0] entry_user [2];

  // The credits never send a third beat, so a beat that finds its entry
  // full cannot occur and is not written.
  assign entry_load[0] = pkt_valid && !write_ptr && !entry_valid[0];
  assign entry_load[1] = pkt_valid && write_ptr && !entry_valid[1];

  // gate the clock of each entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                     entry_clk;

    dlfb_clkgate u_gate (
      .clk      (clk),
      .enable   (entry_load[e]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [PKT_BITS-1:0]      data_reg;
    logic                     last_reg;
    logic [PKT_USER_BITS-1:0] user_reg;

    always_ff @(posedge entry_clk) begin
      data_reg <= pkt_data;
      last_reg <= pkt_last;
      user_reg <= pkt_user;
    end

    assign entry_data[e] = data_reg;
    assign entry_last[e] = last_reg;
    assign entry_user[e] = user_reg;
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      if (|entry_load) begin
        write_ptr <= !write_ptr;
      end
      if (beat_pop) begin
        read_ptr <= !read_ptr;
      end
      for (int e = 0; e < 2; e++) begin
        if (entry_load[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (beat_pop && (read_ptr == 1'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Select the beat data by copies of read_ptr, one for each 64 bits,
  // because a single pointer flop cannot drive all 512 multiplexers in time.
  // The keep attribute stops synthesis from merging the copies again.
  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    logic read_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_copy <= 1'b0;
      end else if (beat_pop) begin
        read_copy <= !read_copy;
      end
    end

    assign beat_data[SELECT_BITS*g +: SELECT_BITS] = entry_data[read_copy][SELECT_BITS*g +: SELECT_BITS];
  end

  // present the oldest beat
  assign beat_valid = entry_valid[read_ptr];
  assign beat_last = entry_last[read_ptr];
  assign beat_user = entry_user[read_ptr];
  assign next_valid = entry_valid[!read_ptr];
  assign next_user = entry_user[!read_ptr];

endmodule
