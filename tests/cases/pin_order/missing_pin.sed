# Leave lo_valid out of the lane's pin order file.
/ lo_valid /d
