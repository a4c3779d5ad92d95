// Stream-in and stream-out ports, each with a two-entry FIFO and registered handshakes.
module vdsp_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  input  logic        stream_in_valid,
  output logic        stream_in_ready,
  input  logic [63:0] stream_in_data,
  output logic        stream_out_valid,
  input  logic        stream_out_ready,
  output logic [63:0] stream_out_data,

  input  logic        e1_pop,
  input  logic        e1_push,
  input  logic [63:0] e1_push_data,
  output logic [1:0]  sin_count,
  output logic [63:0] sin_head,
  output logic [1:0]  sout_free
);

  // STREAM IN
  logic [63:0] in_entry0;                 // head
  logic [63:0] in_entry1;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic        in_push;
  logic        in_pop;

  assign in_push = stream_in_valid & stream_in_ready;
  assign in_pop  = e1_pop & (in_count != 2'd0);

  always_comb begin
    in_count_next = in_count;
    if (in_push & !in_pop) begin
      in_count_next = in_count + 2'd1;
    end else if (!in_push & in_pop) begin
      in_count_next = in_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_count <= 2'd0;
    else
      in_count <= in_count_next;
  end

  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable)
      stream_in_ready <= 1'b0;
    else
      stream_in_ready <= rst_n & (in_count_next != 2'd2);
  end

  // The port word lands in a FIFO flop before anything uses it
  always_ff @(posedge clk) begin
    if (in_pop & (in_count == 2'd2)) begin
      in_entry0 <= in_entry1;
    end else if (in_push & ((in_count == 2'd0) | (in_count == 2'd1 & in_pop))) begin
      in_entry0 <= stream_in_data;
    end

    if (in_push & ((in_count == 2'd1 & !in_pop) | (in_count == 2'd2 & in_pop))) begin
      in_entry1 <= stream_in_data;
    end
  end

  assign sin_count = in_count;
  assign sin_head  = in_entry0;

  // STREAM OUT
  logic [63:0] out_entry1;
  logic [1:0]  out_count;
  logic [1:0]  out_count_next;
  logic        out_pop;

  assign out_pop = stream_out_valid & stream_out_ready;

  always_comb begin
    out_count_next = out_count;
    if (e1_push & !out_pop) begin
      out_count_next = out_count + 2'd1;
    end else if (!e1_push & out_pop) begin
      out_count_next = out_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_count <= 2'd0;
    else
      out_count <= out_count_next;
  end

  always_ff @(posedge clk or negedge port_enable) begin
    if (!port_enable)
      stream_out_valid <= 1'b0;
    else
      stream_out_valid <= rst_n & (out_count_next != 2'd0);
  end

  // The head entry drives the port directly
  always_ff @(posedge clk) begin
    if (out_pop & (out_count == 2'd2)) begin
      stream_out_data <= out_entry1;
    end else if (e1_push & ((out_count == 2'd0) | (out_count == 2'd1 & out_pop))) begin
      stream_out_data <= e1_push_data;
    end

    if (e1_push & ((out_count == 2'd1 & !out_pop) | (out_count == 2'd2 & out_pop))) begin
      out_entry1 <= e1_push_data;
    end
  end

  assign sout_free = 2'd2 - out_count;

endmodule
