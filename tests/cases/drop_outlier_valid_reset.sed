/^      head_valid    <= 1'b0;$/d
