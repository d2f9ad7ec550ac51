// Southerly-DPE top level: ports, the top's own stages and the 4 by 4 tile array
module dpe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [143:0] act_data,
  input  logic [3:0]   act_tag,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [143:0] wgt_data,
  input  logic [5:0]   wgt_tag,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [4:0]   res_tag,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic [3:0]             tile_reset;
  logic                   reset_ahead;
  logic                   reset_west;
  logic                   reset_east;
  logic [3:0]             tile_stall;
  logic                   stall;
  logic                   hold_west;
  logic                   hold_east;
  logic [3:0]             tile_enable;
  logic                   awake;
  logic                   tiles_enabled;

  logic                   act_head_valid;
  logic [147:0]           act_head_data;
  logic                   act_head_read;
  logic                   act_accepted;
  logic                   act_occupied;
  logic                   act_issue;
  logic                   act_issue_weight_last;
  logic                   act_issue_pass_last;
  logic [3:0]             act_row_valid;
  logic [3:0][3:0]        act_row_tag;
  logic [3:0][143:0]      act_row_data;

  logic                   wgt_head_valid;
  logic [149:0]           wgt_head_data;
  logic                   wgt_head_read;
  logic                   wgt_occupied;
  logic                   wgt_issue;
  logic                   act_bank;
  logic                   act_bank_ready;
  logic                   error_clear;
  logic                   error_duplicate;
  logic                   error_missing;
  logic [3:0][7:0]        wgt_row_valid;
  logic [3:0]             wgt_row_bank;
  logic [3:0][143:0]      wgt_row_data;

  logic                   drain_busy;
  logic [3:0]             drain_token_valid;
  logic [3:0][1:0]        drain_token_hops;
  logic [3:0][4:0]        drain_token_column;
  logic [3:0]             chain_token_valid;
  logic [3:0][4:0]        chain_token_column;
  logic [3:0][127:0]      chain_data;
  logic                   beat_delivered;
  logic [3:0][4:0]        token_valid;
  logic [3:0][4:0][1:0]   token_hops;
  logic [3:0][4:0][4:0]   token_column;
  logic [3:0][4:0][127:0] result;
  logic [15:0][3:0]       tile_scan_out;

  // Stall, reset and tile enable
  dpe_stall_ctrl u_stall_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .res_ready     (res_ready),
    .tile_reset    (tile_reset),
    .reset_ahead   (reset_ahead),
    .reset_west    (reset_west),
    .reset_east    (reset_east),
    .tile_stall    (tile_stall),
    .stall         (stall),
    .hold_west     (hold_west),
    .hold_east     (hold_east),
    .work_waiting  (act_occupied | wgt_occupied),
    .activity      (act_issue | wgt_issue | drain_busy),
    .tile_enable   (tile_enable),
    .awake         (awake),
    .tiles_enabled (tiles_enabled)
  );

  // Activation input
  dpe_skid #(.WIDTH(148)) u_act_skid (
    .clk         (clk),
    .reset       (reset_west),
    .reset_ahead (reset_ahead),
    .scan_en     (scan_en),
    .hold        (hold_west),
    .in_valid    (act_valid),
    .in_ready    (act_ready),
    .in_data     ({act_tag, act_data}),
    .out_valid   (act_head_valid),
    .out_data    (act_head_data),
    .out_read    (act_head_read),
    .accepted    (act_accepted),
    .occupied    (act_occupied)
  );

  dpe_broadcast u_broadcast (
    .clk               (clk),
    .reset             (reset_west),
    .scan_en           (scan_en),
    .hold              (hold_west),
    .awake             (awake),
    .head_valid        (act_head_valid),
    .head_data         (act_head_data),
    .head_read         (act_head_read),
    .bank_ready        (act_bank_ready),
    .bank              (act_bank),
    .issue             (act_issue),
    .issue_weight_last (act_issue_weight_last),
    .issue_pass_last   (act_issue_pass_last),
    .row_valid         (act_row_valid),
    .row_tag           (act_row_tag),
    .row_data          (act_row_data)
  );

  // Weight load
  dpe_skid #(.WIDTH(150)) u_wgt_skid (
    .clk         (clk),
    .reset       (reset_west),
    .reset_ahead (reset_ahead),
    .scan_en     (scan_en),
    .hold        (hold_west),
    .in_valid    (wgt_valid),
    .in_ready    (wgt_ready),
    .in_data     ({wgt_tag, wgt_data}),
    .out_valid   (wgt_head_valid),
    .out_data    (wgt_head_data),
    .out_read    (wgt_head_read),
    .accepted    (),
    .occupied    (wgt_occupied)
  );

  dpe_weight_seq u_weight_seq (
    .clk             (clk),
    .reset           (reset_west),
    .scan_en         (scan_en),
    .hold            (hold_west),
    .awake           (awake),
    .head_valid      (wgt_head_valid),
    .head_data       (wgt_head_data),
    .head_read       (wgt_head_read),
    .issue           (wgt_issue),
    .act_issue       (act_issue),
    .act_weight_last (act_issue_weight_last),
    .act_bank        (act_bank),
    .act_bank_ready  (act_bank_ready),
    .error_clear     (error_clear),
    .error_duplicate (error_duplicate),
    .error_missing   (error_missing),
    .row_valid       (wgt_row_valid),
    .row_bank        (wgt_row_bank),
    .row_data        (wgt_row_data)
  );

  // Result drain, chain ends
  for (genvar y = 0; y < 4; y++) begin : gen_chain_end
    assign token_valid[y][0] = drain_token_valid[y];
    assign token_hops[y][0] = drain_token_hops[y];
    assign token_column[y][0] = drain_token_column[y];
    assign result[y][0] = '0;
    assign chain_token_valid[y] = token_valid[y][4];
    assign chain_token_column[y] = token_column[y][4];
    assign chain_data[y] = result[y][4];
  end

  dpe_drain u_drain (
    .clk                (clk),
    .reset_west         (reset_west),
    .reset_east         (reset_east),
    .reset_ahead        (reset_ahead),
    .scan_en            (scan_en),
    .hold_west          (hold_west),
    .hold_east          (hold_east),
    .pass_issue         (act_issue_pass_last),
    .busy               (drain_busy),
    .token_valid        (drain_token_valid),
    .token_hops         (drain_token_hops),
    .token_column       (drain_token_column),
    .chain_token_valid  (chain_token_valid),
    .chain_token_column (chain_token_column),
    .chain_data         (chain_data),
    .res_ready          (res_ready),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_tag            (res_tag),
    .beat_delivered     (beat_delivered)
  );

  // APB registers
  dpe_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .clk             (clk),
    .reset           (reset_west),
    .error_duplicate (error_duplicate),
    .error_missing   (error_missing),
    .tiles_enabled   (tiles_enabled),
    .block_accepted  (act_accepted),
    .beat_delivered  (beat_delivered),
    .stall           (stall),
    .error_clear     (error_clear)
  );

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // Tile array, column 8y + 2x + k
  dpe_tile u_tile_x0y0 (
    .clk           (clk),
    .reset         (tile_reset[0]),
    .stall         (tile_stall[0]),
    .tile_en       (tile_enable[0]),
    .act_valid     (act_row_valid[0]),
    .act_tag       (act_row_tag[0]),
    .act_data      (act_row_data[0]),
    .wgt_valid     (wgt_row_valid[0][1:0]),
    .wgt_bank      (wgt_row_bank[0]),
    .wgt_data      (wgt_row_data[0]),
    .tok_in_valid  (token_valid[0][0]),
    .tok_in_hops   (token_hops[0][0]),
    .tok_in_col    (token_column[0][0]),
    .res_in_data   (result[0][0]),
    .tok_out_valid (token_valid[0][1]),
    .tok_out_hops  (token_hops[0][1]),
    .tok_out_col   (token_column[0][1]),
    .res_out_data  (result[0][1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[0])
  );

  dpe_tile u_tile_x1y0 (
    .clk           (clk),
    .reset         (tile_reset[0]),
    .stall         (tile_stall[0]),
    .tile_en       (tile_enable[0]),
    .act_valid     (act_row_valid[0]),
    .act_tag       (act_row_tag[0]),
    .act_data      (act_row_data[0]),
    .wgt_valid     (wgt_row_valid[0][3:2]),
    .wgt_bank      (wgt_row_bank[0]),
    .wgt_data      (wgt_row_data[0]),
    .tok_in_valid  (token_valid[0][1]),
    .tok_in_hops   (token_hops[0][1]),
    .tok_in_col    (token_column[0][1]),
    .res_in_data   (result[0][1]),
    .tok_out_valid (token_valid[0][2]),
    .tok_out_hops  (token_hops[0][2]),
    .tok_out_col   (token_column[0][2]),
    .res_out_data  (result[0][2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[1])
  );

  dpe_tile u_tile_x2y0 (
    .clk           (clk),
    .reset         (tile_reset[0]),
    .stall         (tile_stall[0]),
    .tile_en       (tile_enable[0]),
    .act_valid     (act_row_valid[0]),
    .act_tag       (act_row_tag[0]),
    .act_data      (act_row_data[0]),
    .wgt_valid     (wgt_row_valid[0][5:4]),
    .wgt_bank      (wgt_row_bank[0]),
    .wgt_data      (wgt_row_data[0]),
    .tok_in_valid  (token_valid[0][2]),
    .tok_in_hops   (token_hops[0][2]),
    .tok_in_col    (token_column[0][2]),
    .res_in_data   (result[0][2]),
    .tok_out_valid (token_valid[0][3]),
    .tok_out_hops  (token_hops[0][3]),
    .tok_out_col   (token_column[0][3]),
    .res_out_data  (result[0][3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[2])
  );

  dpe_tile u_tile_x3y0 (
    .clk           (clk),
    .reset         (tile_reset[0]),
    .stall         (tile_stall[0]),
    .tile_en       (tile_enable[0]),
    .act_valid     (act_row_valid[0]),
    .act_tag       (act_row_tag[0]),
    .act_data      (act_row_data[0]),
    .wgt_valid     (wgt_row_valid[0][7:6]),
    .wgt_bank      (wgt_row_bank[0]),
    .wgt_data      (wgt_row_data[0]),
    .tok_in_valid  (token_valid[0][3]),
    .tok_in_hops   (token_hops[0][3]),
    .tok_in_col    (token_column[0][3]),
    .res_in_data   (result[0][3]),
    .tok_out_valid (token_valid[0][4]),
    .tok_out_hops  (token_hops[0][4]),
    .tok_out_col   (token_column[0][4]),
    .res_out_data  (result[0][4]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[3])
  );

  dpe_tile u_tile_x0y1 (
    .clk           (clk),
    .reset         (tile_reset[1]),
    .stall         (tile_stall[1]),
    .tile_en       (tile_enable[1]),
    .act_valid     (act_row_valid[1]),
    .act_tag       (act_row_tag[1]),
    .act_data      (act_row_data[1]),
    .wgt_valid     (wgt_row_valid[1][1:0]),
    .wgt_bank      (wgt_row_bank[1]),
    .wgt_data      (wgt_row_data[1]),
    .tok_in_valid  (token_valid[1][0]),
    .tok_in_hops   (token_hops[1][0]),
    .tok_in_col    (token_column[1][0]),
    .res_in_data   (result[1][0]),
    .tok_out_valid (token_valid[1][1]),
    .tok_out_hops  (token_hops[1][1]),
    .tok_out_col   (token_column[1][1]),
    .res_out_data  (result[1][1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[4])
  );

  dpe_tile u_tile_x1y1 (
    .clk           (clk),
    .reset         (tile_reset[1]),
    .stall         (tile_stall[1]),
    .tile_en       (tile_enable[1]),
    .act_valid     (act_row_valid[1]),
    .act_tag       (act_row_tag[1]),
    .act_data      (act_row_data[1]),
    .wgt_valid     (wgt_row_valid[1][3:2]),
    .wgt_bank      (wgt_row_bank[1]),
    .wgt_data      (wgt_row_data[1]),
    .tok_in_valid  (token_valid[1][1]),
    .tok_in_hops   (token_hops[1][1]),
    .tok_in_col    (token_column[1][1]),
    .res_in_data   (result[1][1]),
    .tok_out_valid (token_valid[1][2]),
    .tok_out_hops  (token_hops[1][2]),
    .tok_out_col   (token_column[1][2]),
    .res_out_data  (result[1][2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[5])
  );

  dpe_tile u_tile_x2y1 (
    .clk           (clk),
    .reset         (tile_reset[1]),
    .stall         (tile_stall[1]),
    .tile_en       (tile_enable[1]),
    .act_valid     (act_row_valid[1]),
    .act_tag       (act_row_tag[1]),
    .act_data      (act_row_data[1]),
    .wgt_valid     (wgt_row_valid[1][5:4]),
    .wgt_bank      (wgt_row_bank[1]),
    .wgt_data      (wgt_row_data[1]),
    .tok_in_valid  (token_valid[1][2]),
    .tok_in_hops   (token_hops[1][2]),
    .tok_in_col    (token_column[1][2]),
    .res_in_data   (result[1][2]),
    .tok_out_valid (token_valid[1][3]),
    .tok_out_hops  (token_hops[1][3]),
    .tok_out_col   (token_column[1][3]),
    .res_out_data  (result[1][3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[6])
  );

  dpe_tile u_tile_x3y1 (
    .clk           (clk),
    .reset         (tile_reset[1]),
    .stall         (tile_stall[1]),
    .tile_en       (tile_enable[1]),
    .act_valid     (act_row_valid[1]),
    .act_tag       (act_row_tag[1]),
    .act_data      (act_row_data[1]),
    .wgt_valid     (wgt_row_valid[1][7:6]),
    .wgt_bank      (wgt_row_bank[1]),
    .wgt_data      (wgt_row_data[1]),
    .tok_in_valid  (token_valid[1][3]),
    .tok_in_hops   (token_hops[1][3]),
    .tok_in_col    (token_column[1][3]),
    .res_in_data   (result[1][3]),
    .tok_out_valid (token_valid[1][4]),
    .tok_out_hops  (token_hops[1][4]),
    .tok_out_col   (token_column[1][4]),
    .res_out_data  (result[1][4]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[7])
  );

  dpe_tile u_tile_x0y2 (
    .clk           (clk),
    .reset         (tile_reset[2]),
    .stall         (tile_stall[2]),
    .tile_en       (tile_enable[2]),
    .act_valid     (act_row_valid[2]),
    .act_tag       (act_row_tag[2]),
    .act_data      (act_row_data[2]),
    .wgt_valid     (wgt_row_valid[2][1:0]),
    .wgt_bank      (wgt_row_bank[2]),
    .wgt_data      (wgt_row_data[2]),
    .tok_in_valid  (token_valid[2][0]),
    .tok_in_hops   (token_hops[2][0]),
    .tok_in_col    (token_column[2][0]),
    .res_in_data   (result[2][0]),
    .tok_out_valid (token_valid[2][1]),
    .tok_out_hops  (token_hops[2][1]),
    .tok_out_col   (token_column[2][1]),
    .res_out_data  (result[2][1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[8])
  );

  dpe_tile u_tile_x1y2 (
    .clk           (clk),
    .reset         (tile_reset[2]),
    .stall         (tile_stall[2]),
    .tile_en       (tile_enable[2]),
    .act_valid     (act_row_valid[2]),
    .act_tag       (act_row_tag[2]),
    .act_data      (act_row_data[2]),
    .wgt_valid     (wgt_row_valid[2][3:2]),
    .wgt_bank      (wgt_row_bank[2]),
    .wgt_data      (wgt_row_data[2]),
    .tok_in_valid  (token_valid[2][1]),
    .tok_in_hops   (token_hops[2][1]),
    .tok_in_col    (token_column[2][1]),
    .res_in_data   (result[2][1]),
    .tok_out_valid (token_valid[2][2]),
    .tok_out_hops  (token_hops[2][2]),
    .tok_out_col   (token_column[2][2]),
    .res_out_data  (result[2][2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[9])
  );

  dpe_tile u_tile_x2y2 (
    .clk           (clk),
    .reset         (tile_reset[2]),
    .stall         (tile_stall[2]),
    .tile_en       (tile_enable[2]),
    .act_valid     (act_row_valid[2]),
    .act_tag       (act_row_tag[2]),
    .act_data      (act_row_data[2]),
    .wgt_valid     (wgt_row_valid[2][5:4]),
    .wgt_bank      (wgt_row_bank[2]),
    .wgt_data      (wgt_row_data[2]),
    .tok_in_valid  (token_valid[2][2]),
    .tok_in_hops   (token_hops[2][2]),
    .tok_in_col    (token_column[2][2]),
    .res_in_data   (result[2][2]),
    .tok_out_valid (token_valid[2][3]),
    .tok_out_hops  (token_hops[2][3]),
    .tok_out_col   (token_column[2][3]),
    .res_out_data  (result[2][3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[10])
  );

  dpe_tile u_tile_x3y2 (
    .clk           (clk),
    .reset         (tile_reset[2]),
    .stall         (tile_stall[2]),
    .tile_en       (tile_enable[2]),
    .act_valid     (act_row_valid[2]),
    .act_tag       (act_row_tag[2]),
    .act_data      (act_row_data[2]),
    .wgt_valid     (wgt_row_valid[2][7:6]),
    .wgt_bank      (wgt_row_bank[2]),
    .wgt_data      (wgt_row_data[2]),
    .tok_in_valid  (token_valid[2][3]),
    .tok_in_hops   (token_hops[2][3]),
    .tok_in_col    (token_column[2][3]),
    .res_in_data   (result[2][3]),
    .tok_out_valid (token_valid[2][4]),
    .tok_out_hops  (token_hops[2][4]),
    .tok_out_col   (token_column[2][4]),
    .res_out_data  (result[2][4]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[11])
  );

  dpe_tile u_tile_x0y3 (
    .clk           (clk),
    .reset         (tile_reset[3]),
    .stall         (tile_stall[3]),
    .tile_en       (tile_enable[3]),
    .act_valid     (act_row_valid[3]),
    .act_tag       (act_row_tag[3]),
    .act_data      (act_row_data[3]),
    .wgt_valid     (wgt_row_valid[3][1:0]),
    .wgt_bank      (wgt_row_bank[3]),
    .wgt_data      (wgt_row_data[3]),
    .tok_in_valid  (token_valid[3][0]),
    .tok_in_hops   (token_hops[3][0]),
    .tok_in_col    (token_column[3][0]),
    .res_in_data   (result[3][0]),
    .tok_out_valid (token_valid[3][1]),
    .tok_out_hops  (token_hops[3][1]),
    .tok_out_col   (token_column[3][1]),
    .res_out_data  (result[3][1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[12])
  );

  dpe_tile u_tile_x1y3 (
    .clk           (clk),
    .reset         (tile_reset[3]),
    .stall         (tile_stall[3]),
    .tile_en       (tile_enable[3]),
    .act_valid     (act_row_valid[3]),
    .act_tag       (act_row_tag[3]),
    .act_data      (act_row_data[3]),
    .wgt_valid     (wgt_row_valid[3][3:2]),
    .wgt_bank      (wgt_row_bank[3]),
    .wgt_data      (wgt_row_data[3]),
    .tok_in_valid  (token_valid[3][1]),
    .tok_in_hops   (token_hops[3][1]),
    .tok_in_col    (token_column[3][1]),
    .res_in_data   (result[3][1]),
    .tok_out_valid (token_valid[3][2]),
    .tok_out_hops  (token_hops[3][2]),
    .tok_out_col   (token_column[3][2]),
    .res_out_data  (result[3][2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[13])
  );

  dpe_tile u_tile_x2y3 (
    .clk           (clk),
    .reset         (tile_reset[3]),
    .stall         (tile_stall[3]),
    .tile_en       (tile_enable[3]),
    .act_valid     (act_row_valid[3]),
    .act_tag       (act_row_tag[3]),
    .act_data      (act_row_data[3]),
    .wgt_valid     (wgt_row_valid[3][5:4]),
    .wgt_bank      (wgt_row_bank[3]),
    .wgt_data      (wgt_row_data[3]),
    .tok_in_valid  (token_valid[3][2]),
    .tok_in_hops   (token_hops[3][2]),
    .tok_in_col    (token_column[3][2]),
    .res_in_data   (result[3][2]),
    .tok_out_valid (token_valid[3][3]),
    .tok_out_hops  (token_hops[3][3]),
    .tok_out_col   (token_column[3][3]),
    .res_out_data  (result[3][3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[14])
  );

  dpe_tile u_tile_x3y3 (
    .clk           (clk),
    .reset         (tile_reset[3]),
    .stall         (tile_stall[3]),
    .tile_en       (tile_enable[3]),
    .act_valid     (act_row_valid[3]),
    .act_tag       (act_row_tag[3]),
    .act_data      (act_row_data[3]),
    .wgt_valid     (wgt_row_valid[3][7:6]),
    .wgt_bank      (wgt_row_bank[3]),
    .wgt_data      (wgt_row_data[3]),
    .tok_in_valid  (token_valid[3][3]),
    .tok_in_hops   (token_hops[3][3]),
    .tok_in_col    (token_column[3][3]),
    .res_in_data   (result[3][3]),
    .tok_out_valid (token_valid[3][4]),
    .tok_out_hops  (token_hops[3][4]),
    .tok_out_col   (token_column[3][4]),
    .res_out_data  (result[3][4]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (tile_scan_out[15])
  );

endmodule
