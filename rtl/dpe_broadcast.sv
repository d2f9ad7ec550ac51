// Activation issue and the row registers that drive the tiles.
// A block leaves the skid at an advance edge when its weight bank is ready, the tiles are awake,
// no block of its row was issued at any of the three advance edges before, and, for a pass-last
// block, at least 32 advance edges have passed since the previous pass-last block. The issued
// block is loaded into four identical row registers, one level with each tile row.
module dpe_broadcast (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              awake,
  input  logic              head_valid,
  input  logic [147:0]      head_data,
  output logic              head_read,
  input  logic              bank_ready,
  input  logic              bank,
  output logic              issue,
  output logic              issue_weight_last,
  output logic              issue_pass_last,
  output logic [3:0]        row_valid,
  output logic [3:0][3:0]   row_tag,
  output logic [3:0][143:0] row_data
);

  logic [1:0] head_row;
  logic       head_weight_last;
  logic       head_pass_last;
  logic       stage_clock;
  logic [2:0] history_valid;
  logic [2:0][1:0] history_row;
  logic       row_recent;
  logic [4:0] spacing;
  logic       spacing_done;
  logic [3:0] valid_clock;
  logic [3:0] data_clock;

  assign head_row = head_data[145:144];
  assign head_weight_last = head_data[146];
  assign head_pass_last = head_data[147];

  // Issue decision
  assign row_recent = (history_valid[0] & (history_row[0] == head_row))
                    | (history_valid[1] & (history_row[1] == head_row))
                    | (history_valid[2] & (history_row[2] == head_row));
  assign spacing_done = spacing == '0;

  assign issue = head_valid
               & awake
               & !hold
               & bank_ready
               & !row_recent
               & (!head_pass_last | spacing_done);

  assign head_read = issue;
  assign issue_weight_last = issue & head_weight_last;
  assign issue_pass_last = issue & head_pass_last;

  // Row history and pass spacing
  dpe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      history_valid <= '0;
      history_row <= '0;
    end else begin
      history_valid <= {history_valid[1:0], issue};
      history_row <= {history_row[1:0], head_row};
    end
  end

  // Counts 31 down to 0 from a pass-last issue, so the next one issues 32 edges later
  always_ff @(posedge stage_clock) begin
    if (reset)
      spacing <= '0;
    else if (issue_pass_last)
      spacing <= 5'd31;
    else if (!spacing_done)
      spacing <= spacing - 1'b1;
  end

  // Row registers
  for (genvar y = 0; y < 4; y++) begin : gen_row
    logic         valid;
    logic [3:0]   tag;
    logic [143:0] data;

    dpe_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (!hold | reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clock[y])
    );

    dpe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (issue | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clock[y])
    );

    always_ff @(posedge valid_clock[y]) begin
      if (reset)
        valid <= 1'b0;
      else
        valid <= issue;
    end

    always_ff @(posedge data_clock[y]) begin
      tag <= {bank, head_pass_last, head_row};
      data <= head_data[143:0];
    end

    assign row_valid[y] = valid;
    assign row_tag[y] = tag;
    assign row_data[y] = data;
  end

endmodule
