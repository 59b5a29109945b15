# Move the lane's clk pin one M5 track east, from 91.164 to 91.212 um.
/^    - clk + NET clk /,/;/s/( 91164 131988 )/( 91212 131988 )/
