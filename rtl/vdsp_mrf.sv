// Media register file: flop registers with four read and three write ports.
module vdsp_mrf #(
  parameter int MEDIA_REGS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // READ
  input  logic [3:0][MEDIA_REGS-1:0] read_select,  // one-hot
  output logic [3:0][31:0] read_data,

  // WRITE (0 M0, 1 M1, 2 integer-class writer; the higher port wins)
  input  logic [2:0]       write_enable,
  input  logic [2:0][4:0]  write_addr,
  input  logic [2:0][31:0] write_data_low,    // registers 0 to 15
  input  logic [2:0][31:0] write_data_high    // registers 16 to 31
);

  logic [MEDIA_REGS-1:0][31:0] m;

  // REGISTERS
  for (genvar r = 0; r < MEDIA_REGS; r++) begin : g_reg
    logic [2:0]  hit;
    logic        reg_clk;
    logic [31:0] data [3];
    logic [31:0] value;

    for (genvar port = 0; port < 3; port++) begin : g_port
      assign hit[port] = write_enable[port] && (write_addr[port] == 5'(r));
      assign data[port] = (r < 16) ? write_data_low[port] : write_data_high[port];
    end

    vdsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_mode),
      .gated_clk   (reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (hit[2]) begin
        value <= data[2];
      end else if (hit[1]) begin
        value <= data[1];
      end else begin
        value <= data[0];
      end
    end

    assign m[r] = value;
  end

  // READ PORTS
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [MEDIA_REGS-1:0] select;
      select = read_select[port];
      read_data[port] = '0;
      for (int r = 0; r < MEDIA_REGS; r++) begin
        read_data[port] = read_data[port] | ({32{select[r]}} & m[r]);
      end
    end
  end

endmodule
