# Name a lane port that does not exist in place of lo_ready.
s/get_ports {lo_ready}/get_ports {lo_grant}/
