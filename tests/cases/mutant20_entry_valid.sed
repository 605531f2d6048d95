# ======================================================================
# mutant20_entry_valid.sed : write-buffer valid bit lost in bank 2
# ======================================================================
# Bit 2 of the held valid bits (entry_valid & ~entry_release) is stuck at
# 0 in exchange bank 2 (BANK_ID 2) alone. Applied to rtl/bank_scheduler.sv.
s/^  assign entry_valid_next = {ENTRIES{~rst}} & (entry_load | (entry_valid & ~entry_release));$/  assign entry_valid_next = {ENTRIES{~rst}} \& (entry_load | (entry_valid \& ~entry_release \& ~(ENTRIES'(BANK_ID == 2) << 2)));/
