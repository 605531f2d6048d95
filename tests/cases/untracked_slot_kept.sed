# ======================================================================
# untracked_slot_kept.sed : untracked entries keep the command's slot
# ======================================================================
s/^\( *exchange_next\.flow_slot *= \)tracked ? command_slot : 10'd0;/\1command_slot;/
