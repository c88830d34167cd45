/u_request_gate (/,/);/s/\.enable      (access_valid)/.enable      (!access_valid)/
