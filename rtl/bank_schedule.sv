// ============================================================================
// bank_schedule.sv : projected write-buffer occupancy of all twelve banks
// ============================================================================

module bank_schedule #(
  parameter int WRITE_BUFFER_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst,

  // Bank requests of this cycle, from their registers
  input  logic [3:0] exchange_read_now,
  input  logic [3:0] exchange_write_now,
  input  logic [3:0] itl_read_now,
  input  logic [3:0] itl_write_now,
  input  logic [3:0] flow_read_now,
  input  logic [3:0] flow_write_now,

  // Flow writes decided at P5, due four cycles from now
  input  logic [3:0] flow_write_decided,

  // Bookings of the operation issued in this cycle
  input  logic [3:0] book_exchange_write,
  input  logic [3:0] book_itl_write,
  input  logic [3:0] book_flow_read,
  input  logic [3:0] book_flow_write,

  // Banks that can take one more operation
  output logic [3:0] exchange_ok,
  output logic [3:0] itl_ok,
  output logic [3:0] flow_ok,
  output logic       idle
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;

  // Occupancy is kept as a thermometer code, bit j set when more than j
  // entries are held, so a cycle's step is one AND-OR level per bit.
  typedef logic [DEPTH-1:0] level_t;

  function automatic level_t occupancy_step(input level_t level, input logic read, input logic write);
    logic [DEPTH:0] above;
    level_t         below;
    level_t         next;
    above = {1'b0, level};
    below = {level[DEPTH-2:0], 1'b1};
    for (int j = 0; j < DEPTH; j++) begin
      next[j] = (read & write & below[j]) | ((read ^ write) & level[j]) | (~read & ~write & above[j+1]);
    end
    // A write without a read into an empty buffer still leaves one entry
    next[0] = next[0] | (write & ~read);
    return next;
  endfunction

  logic [3:0] busy_exchange;
  logic [3:0] busy_itl;
  logic [3:0] busy_flow;

  // --------------------------------------------------------------------------
  // Exchange and ITL banks
  // --------------------------------------------------------------------------

  // Every earlier read of these banks is already past, so the new read in
  // the next cycle stops one drain. The check is the occupancy at the end
  // of this cycle plus a write booked for the next one.
  for (genvar b = 0; b < 4; b++) begin : g_lookup_bank
    level_t     exchange_level;
    level_t     exchange_now;
    logic [4:1] exchange_booked;
    level_t     itl_level;
    level_t     itl_now;
    logic [4:1] itl_booked;

    assign exchange_now = occupancy_step(exchange_level, exchange_read_now[b], exchange_write_now[b]);
    assign itl_now      = occupancy_step(itl_level, itl_read_now[b], itl_write_now[b]);

    assign exchange_ok[b] = ~(exchange_booked[1] & exchange_now[DEPTH-1]);
    assign itl_ok[b]      = ~(itl_booked[1] & itl_now[DEPTH-1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        exchange_level  <= '0;
        exchange_booked <= '0;
        itl_level       <= '0;
        itl_booked      <= '0;
      end else begin
        exchange_level  <= exchange_now;
        exchange_booked <= {book_exchange_write[b], exchange_booked[4:2]};
        itl_level       <= itl_now;
        itl_booked      <= {book_itl_write[b], itl_booked[4:2]};
      end
    end

    assign busy_exchange[b] = |exchange_level | |exchange_booked;
    assign busy_itl[b]      = |itl_level | |itl_booked;
  end

  // --------------------------------------------------------------------------
  // Flow banks
  // --------------------------------------------------------------------------

  // A new flow read lands four cycles after every earlier one, so the check
  // steps the occupancy over the next four cycles and adds the write booked
  // for the cycle of the new read. A response books in all four banks until
  // P5 names its bank.
  for (genvar b = 0; b < 4; b++) begin : g_flow_bank
    level_t     flow_level;
    level_t     flow_now;
    level_t     flow_ahead;
    logic [4:1] read_booked;
    logic [3:1] write_decided;
    logic [8:5] write_booked;
    logic [4:1] write_ahead;

    assign write_ahead = {flow_write_decided[b], write_decided};

    assign flow_now = occupancy_step(flow_level, flow_read_now[b], flow_write_now[b]);

    always_comb begin
      flow_ahead = flow_now;
      for (int k = 1; k <= 4; k++) begin
        flow_ahead = occupancy_step(flow_ahead, read_booked[k], write_ahead[k]);
      end
    end

    assign flow_ok[b] = ~(write_booked[5] & flow_ahead[DEPTH-1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        flow_level    <= '0;
        read_booked   <= '0;
        write_decided <= '0;
        write_booked  <= '0;
      end else begin
        flow_level    <= flow_now;
        read_booked   <= {book_flow_read[b], read_booked[4:2]};
        write_decided <= {flow_write_decided[b], write_decided[3:2]};
        write_booked  <= {book_flow_write[b], write_booked[8:6]};
      end
    end

    assign busy_flow[b] = |flow_level | |read_booked | |write_decided | |write_booked;
  end

  assign idle = ~|busy_exchange & ~|busy_itl & ~|busy_flow;

endmodule
