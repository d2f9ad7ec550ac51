// Weight-load sequencer: bank state, column steering and the weight row registers.
// A weight block issues at an advance edge while the bank being loaded is not ready, and goes
// to the row register of its tile row with one valid bit per column. A set-last block marks
// that bank ready and moves loading to the other bank, and an activation block that is the last
// to use its weight set frees its bank and moves the activations to the other bank.
module dpe_weight_seq (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              awake,
  input  logic              head_valid,
  input  logic [149:0]      head_data,
  output logic              head_read,
  output logic              issue,
  input  logic              act_issue,
  input  logic              act_weight_last,
  output logic              act_bank,
  output logic              act_bank_ready,
  input  logic              error_clear,
  output logic              error_duplicate,
  output logic              error_missing,
  output logic [3:0][7:0]   row_valid,
  output logic [3:0]        row_bank,
  output logic [3:0][143:0] row_data
);

  logic [4:0]  head_column;
  logic        head_set_last;
  logic [1:0]  bank_ready;
  logic        load_bank;
  logic [31:0] written;
  logic [31:0] column_select;
  logic [31:0] written_with_head;
  logic        duplicate;
  logic        missing;
  logic        stage_clock;
  logic [3:0]  valid_clock;
  logic [3:0]  data_clock;

  assign head_column = head_data[148:144];
  assign head_set_last = head_data[149];

  // Issue decision
  assign issue = head_valid & awake & !hold & !bank_ready[load_bank];
  assign head_read = issue;

  assign act_bank_ready = bank_ready[act_bank];

  // Bank state
  dpe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!hold | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // An activation can only free a ready bank and a set can only fill a bank that is not ready,
  // so the two updates never meet on one bank.
  always_ff @(posedge stage_clock) begin
    if (reset) begin
      bank_ready <= '0;
      act_bank <= 1'b0;
      load_bank <= 1'b0;
    end else begin
      if (act_issue & act_weight_last) begin
        bank_ready[act_bank] <= 1'b0;
        act_bank <= !act_bank;
      end
      if (issue & head_set_last) begin
        bank_ready[load_bank] <= 1'b1;
        load_bank <= !load_bank;
      end
    end
  end

  // Columns written in the current set
  assign column_select = 32'd1 << head_column;
  assign written_with_head = written | column_select;
  assign duplicate = issue & ((written & column_select) != '0);
  assign missing = issue & head_set_last & (written_with_head != '1);

  always_ff @(posedge stage_clock) begin
    if (reset)
      written <= '0;
    else if (issue & head_set_last)
      written <= '0;
    else if (issue)
      written <= written_with_head;
  end

  // Sticky errors stay on the free-running clock, so a clear from the APB side is never held
  // up by a stall.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_duplicate <= 1'b0;
      error_missing <= 1'b0;
    end else begin
      error_duplicate <= (error_duplicate & !error_clear) | duplicate;
      error_missing <= (error_missing & !error_clear) | missing;
    end
  end

  // Row registers, column 8y + 2x + k
  for (genvar y = 0; y < 4; y++) begin : gen_row
    logic         selected;
    logic [7:0]   valid;
    logic         data_bank;
    logic [143:0] data;

    assign selected = issue & (head_column[4:3] == y);

    dpe_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (!hold | reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clock[y])
    );

    dpe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (selected | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clock[y])
    );

    always_ff @(posedge valid_clock[y]) begin
      if (reset)
        valid <= '0;
      else if (selected)
        valid <= column_select[8*y +: 8];
      else
        valid <= '0;
    end

    always_ff @(posedge data_clock[y]) begin
      data_bank <= load_bank;
      data <= head_data[143:0];
    end

    assign row_valid[y] = valid;
    assign row_bank[y] = data_bank;
    assign row_data[y] = data;
  end

endmodule
