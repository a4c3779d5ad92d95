// Integer register file: 31 flop registers with x0 reading zero, four read and two write ports.
module vdsp_irf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // READ
  input  logic [3:0][31:1] read_select,     // one-hot, none for x0
  output logic [3:0][31:0] read_data,

  // WRITE (port 1 wins)
  input  logic [1:0]       write_enable,
  input  logic [1:0][4:0]  write_addr,
  input  logic [1:0][31:0] write_data_low,    // registers 0 to 15
  input  logic [1:0][31:0] write_data_high    // registers 16 to 31
);

  logic [31:1][31:0] x;

  // REGISTERS
  for (genvar r = 1; r < 32; r++) begin : g_reg
    logic        hit0;
    logic        hit1;
    logic        reg_clk;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] value;

    assign hit0 = write_enable[0] && (write_addr[0] == 5'(r));
    assign hit1 = write_enable[1] && (write_addr[1] == 5'(r));
    assign data0 = (r < 16) ? write_data_low[0] : write_data_high[0];
    assign data1 = (r < 16) ? write_data_low[1] : write_data_high[1];

    vdsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit0 || hit1),
      .test_enable (scan_mode),
      .gated_clk   (reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= hit1 ? data1 : data0;
      end
    end

    assign x[r] = value;
  end

  // READ PORTS
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [31:1] select;
      select = read_select[port];
      read_data[port] = '0;
      for (int r = 1; r < 32; r++) begin
        read_data[port] = read_data[port] | ({32{select[r]}} & x[r]);
      end
    end
  end

endmodule
