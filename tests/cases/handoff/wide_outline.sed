# Widen the lane's LEF outline by 9.72 um, so it no longer matches the lane's GDS.
s/^  SIZE 180\.36 BY/  SIZE 190.08 BY/
