// Accumulator SRAM bank

module dfu_sram_bank (
  input  logic        clk,
  input  logic        maint_sel,

  // stream side
  input  logic        f_ren,
  input  logic [6:0]  f_raddr,
  input  logic        f_wen,
  input  logic [6:0]  f_waddr,
  input  logic [63:0] f_wdata,

  // init sweep and memory test side
  input  logic        m_ren,
  input  logic [6:0]  m_raddr,
  input  logic        m_wen,
  input  logic [6:0]  m_waddr,
  input  logic [63:0] m_wdata,

  output logic [63:0] rdata
);

  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // select the port owner
  always_comb begin
    read_enable = maint_sel ? m_ren : f_ren;
    read_address = maint_sel ? m_raddr : f_raddr;
    write_enable = maint_sel ? m_wen : f_wen;
    write_address = maint_sel ? m_waddr : f_waddr;
    write_data = maint_sel ? m_wdata : f_wdata;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
