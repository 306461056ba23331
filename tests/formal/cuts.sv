// Cut points for the proofs of the whole block

// The register file is cut at its pins. Each address and data pin is masked
// with its enable, because the macro ignores it while the enable is low. The
// proof compares the masked pins of both designs and gives both the same read
// data, which may take any value in any cycle.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  formal_cut_sram u_pins (
    .ren   (ren_in),
    .raddr (ren_in ? raddr_in : 7'd0),
    .wen   (wen_in),
    .waddr (wen_in ? waddr_in : 7'd0),
    .wdata (wen_in ? wdata_in & wmask_in : 64'd0),
    .wmask (wen_in ? wmask_in : 64'd0),
    .rdata (rdata_out)
  );

endmodule

(* blackbox *)
module formal_cut_sram (
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);
endmodule

// The TAP and the memory test are the same in both designs and see the same
// inputs, which the proof checks, so both are cut at their ports.
(* blackbox *)
module dfu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_request,
  input  logic       core_busy,
  input  logic       core_done,
  input  logic       core_aborted,
  input  logic       core_passed,
  input  logic [7:0] core_fail_mask
);
endmodule

(* blackbox *)
module dfu_mbist (
  input  logic             clk,
  input  logic             rst,
  input  logic             bist_request_async,
  output logic             stream_hold,
  input  logic             stream_quiet,
  output logic             banks_busy,
  output logic             maint_sel,
  output logic             m_ren,
  output logic [6:0]       m_raddr,
  output logic             m_wen,
  output logic [6:0]       m_waddr,
  output logic [63:0]      m_wdata,
  input  logic [7:0][63:0] bank_rdata,
  output logic             status_busy,
  output logic             status_done,
  output logic             status_passed,
  output logic             status_aborted,
  output logic [7:0]       status_fail_mask
);
endmodule
