// ============================================================================
// bist_controller.sv : March C- sequencer for all twelve macros
// ============================================================================

module bist_controller (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,
  output logic        done,

  output logic        bist_en,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear_fail,

  input  logic [11:0] bank_fail,
  output logic [11:0] fail
);

  // Cycles from the last broadcast access to the capture of bank_fail
  // The bank registers the broadcast, accesses the macro and compares, so
  // its sticky bit settles three cycles after the access leaves here.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic       engine_enable;
  logic       engine_clk;
  logic       running;
  logic       settling;
  logic [1:0] settle_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_access;

  logic       single_access;
  logic       access_write;
  logic       access_data;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       address_step;
  logic       element_end;
  logic       final_access;

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------

  // Element list
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  // Element bit 0 gives the written value and its inverse the read value.
  assign single_access   = (element == 3'd0) | (element == 3'd5);
  assign access_write    = (element == 3'd0) | (~single_access & second_access);
  assign access_data     = access_write ? element[0] : ~element[0];
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address    = descending ? (address == 8'h00) : (address == 8'hFF);
  assign address_step    = single_access | second_access;
  assign element_end     = address_step & last_address;
  assign final_access    = element_end & (element == 3'd5);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  assign engine_enable = rst | start | busy;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Run control and broadcast
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      busy            <= 1'b0;
      done            <= 1'b0;
      running         <= 1'b0;
      settling        <= 1'b0;
      settle_count    <= 2'd0;
      element         <= 3'd0;
      address         <= 8'd0;
      second_access   <= 1'b0;
      bist_en         <= 1'b0;
      bist_check      <= 1'b0;
      bist_clear_fail <= 1'b0;
      fail            <= '0;
    end else if (start && !busy) begin
      busy            <= 1'b1;
      done            <= 1'b0;
      running         <= 1'b1;
      element         <= 3'd0;
      address         <= 8'd0;
      second_access   <= 1'b0;
      bist_clear_fail <= 1'b1;
      fail            <= '0;
    end else begin
      bist_clear_fail <= 1'b0;
      bist_en         <= running;
      bist_check      <= running & ~access_write;

      // Address and element stepping
      if (running) begin
        if (element_end) begin
          element       <= element + 3'd1;
          address       <= next_descending ? 8'hFF : 8'h00;
          second_access <= 1'b0;
        end else if (address_step) begin
          address       <= descending ? address - 8'd1 : address + 8'd1;
          second_access <= 1'b0;
        end else begin
          second_access <= 1'b1;
        end
      end

      // End of run
      if (running && final_access) begin
        running      <= 1'b0;
        settling     <= 1'b1;
        settle_count <= SETTLE_CYCLES;
      end

      if (settling) begin
        if (settle_count == 2'd0) begin
          settling <= 1'b0;
          busy     <= 1'b0;
          done     <= 1'b1;
          fail     <= bank_fail;
        end else begin
          settle_count <= settle_count - 2'd1;
        end
      end
    end
  end

  // Broadcast payload
  always_ff @(posedge engine_clk) begin
    bist_we   <= access_write;
    bist_addr <= address;
    bist_data <= access_data;
  end

endmodule
