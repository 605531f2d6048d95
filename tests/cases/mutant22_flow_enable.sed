# ======================================================================
# mutant22_flow_enable.sed : flow bank 0 macro enabled only in BIST
# ======================================================================
# Outside BIST the chip enable of flow bank 0 (BANK_ID 8) is stuck at 0,
# so its clears, reads and drains never reach the macro. The testbench
# catches this one. Applied to rtl/bank_scheduler.sv.
/^    end else if (clear_busy) begin$/,/^  end$/ s/^      macro_enable     = \(.*\);$/      macro_enable     = (\1) \& (BANK_ID != 8);/
