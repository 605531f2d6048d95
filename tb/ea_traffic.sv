// ==========================================================================
// ea_traffic.sv : keys, flows and frames for the testbench
// ==========================================================================

`timescale 1ns / 1ps

package ea_traffic;

  import ea_model::*;

  typedef struct {
    bit [23:0]  initiator;
    bit [23:0]  target;
    bit [15:0]  lun;
    int         slot;
    int         itl_index;
  } flow_t;

  typedef struct {
    bit [23:0]  initiator;
    bit [23:0]  target;
    bit [15:0]  ox_id;
    bit [15:0]  lun;
    bit         write;
    int         index;
  } exchange_t;

  // Class functions are called, not copied into each caller, which keeps
  // the compiled testbench small.
  class frames;

    static function bit [15:0] low_bits_for(bit [23:0] originator, bit [23:0] responder, int index, bit [5:0] tag);
      bit [63:0] key;
      key = {originator, responder, tag, 10'b0};
      return {tag, index[9:0] ^ fold(key)};
    endfunction

    static function bit [23:0] random_id();
      return {8'($urandom_range(1, 239)), 16'($urandom)};
    endfunction

    static function flow_t make_flow(int itl_index);
      flow_t flow;
      flow.initiator = random_id();
      flow.target    = random_id();
      flow.lun       = low_bits_for(flow.initiator, flow.target, itl_index, 6'($urandom));
      flow.slot      = -1;
      flow.itl_index = itl_index;
      return flow;
    endfunction

    // Same ITL index as the flow, another key
    static function flow_t conflicting_flow(flow_t flow);
      flow_t other;
      other           = flow;
      other.initiator = flow.initiator ^ 24'h00_0400;
      other.lun       = low_bits_for(other.initiator, other.target, flow.itl_index, 6'($urandom));
      other.slot      = -1;
      return other;
    endfunction

    static function exchange_t make_exchange(flow_t flow, int index, bit write);
      exchange_t exchange;
      exchange.initiator = flow.initiator;
      exchange.target    = flow.target;
      exchange.lun       = flow.lun;
      exchange.write     = write;
      exchange.index     = index;
      exchange.ox_id     = low_bits_for(flow.initiator, flow.target, index, 6'($urandom));
      return exchange;
    endfunction

    static function bit [127:0] frame(exchange_t exchange, bit [2:0] kind, bit responder, bit [31:0] stamp);
      bit [23:0] source;
      bit [23:0] destination;
      source      = responder ? exchange.target : exchange.initiator;
      destination = responder ? exchange.initiator : exchange.target;
      return {source, destination, exchange.ox_id, exchange.lun, kind, responder, 12'($urandom), stamp};
    endfunction

    // A fresh timestamp base for each exchange makes every timestamp bit
    // change between words, while its latencies stay short.
    static function bit [31:0] stamp_base();
      return $urandom;
    endfunction

    static function bit [127:0] command(exchange_t exchange, bit [31:0] stamp);
      return frame(exchange, exchange.write ? TYPE_WRITE : TYPE_READ, 1'b0, stamp);
    endfunction

  endclass

endpackage
