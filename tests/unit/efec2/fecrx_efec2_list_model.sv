// List RAM as seen by the EFEC client: write port and read port B, two cycles of read latency
module fecrx_efec2_list_model (
  input  logic        clock,

  input  logic        wr_enable,
  input  logic [7:0]  wr_address,
  input  logic [31:0] wr_data,

  input  logic        rdb_enable,
  input  logic [7:0]  rdb_address,
  output logic [31:0] rdb_data
);

  logic [31:0] memory [256];
  logic [31:0] read_stage;
  logic        read_stage_valid;

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 32'hdead_beef;
    end
    read_stage_valid = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (wr_enable) begin
      memory[wr_address] <= wr_data;
    end
    read_stage_valid <= rdb_enable;
    if (rdb_enable) begin
      read_stage <= memory[rdb_address];
    end
    rdb_data <= read_stage_valid ? read_stage : 32'h5a5a_a5a5;
  end

endmodule
