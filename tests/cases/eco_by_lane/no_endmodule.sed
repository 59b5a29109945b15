# Drop the end of the lane module, as a netlist cut short would.
/^endmodule/d
