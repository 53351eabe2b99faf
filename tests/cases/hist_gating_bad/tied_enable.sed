s/\.clock_enable (port_ren\[b\] || port_wen\[b\]),/.clock_enable (1'b1),/
