// Beat sideband delay line

module dfu_sideband #(
  parameter int DEPTH = 14,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_pixel,
  input  logic             in_config,
  input  logic             in_status,
  input  logic [WIDTH-1:0] in_payload,
  output logic             out_pixel,
  output logic             out_config,
  output logic             out_status,
  output logic [WIDTH-1:0] out_payload
);

  logic [DEPTH-1:0]            stage_pixel;
  logic [DEPTH-1:0]            stage_config;
  logic [DEPTH-1:0]            stage_status;
  logic [DEPTH-1:0][WIDTH-1:0] stage_payload;

  // beat kinds
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pixel <= '0;
      stage_config <= '0;
      stage_status <= '0;
    end else begin
      stage_pixel <= {stage_pixel[DEPTH-2:0], in_pixel};
      stage_config <= {stage_config[DEPTH-2:0], in_config};
      stage_status <= {stage_status[DEPTH-2:0], in_status};
    end
  end

  // beat fields
  always_ff @(posedge clk) begin
    stage_payload <= {stage_payload[DEPTH-2:0], in_payload};
  end

  assign out_pixel = stage_pixel[DEPTH-1];
  assign out_config = stage_config[DEPTH-1];
  assign out_status = stage_status[DEPTH-1];
  assign out_payload = stage_payload[DEPTH-1];

endmodule
