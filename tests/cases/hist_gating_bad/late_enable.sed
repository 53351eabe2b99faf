/cfr_hist_ram #(.DEPTH(DEPTH)) u_ram (/i\
    logic enable_late;\
\
    always_ff @(posedge clk) begin\
      enable_late <= port_ren[b] || port_wen[b];\
    end\

s/\.clock_enable (port_ren\[b\] || port_wen\[b\]),/.clock_enable (enable_late),/
