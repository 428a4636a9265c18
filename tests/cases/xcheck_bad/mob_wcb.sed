# Drop the reset of the combiner's line valid bits
/^      line_valid <= 2'b00;$/d
