# Drop the parasitics of the lane's nets *1000 to *1999.
/^\*D_NET \*1[0-9][0-9][0-9] /,/^\*END/d
