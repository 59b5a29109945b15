# Add one buffer on the reset port to the ECO lane, as a change that is not metal-only would.
/^endmodule/i\
\ BUFx2_ASAP7_75t_R eco_case_buffer (.A(rst_n));
