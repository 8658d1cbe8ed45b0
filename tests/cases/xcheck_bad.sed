/\\u_apb_bridge\.request_tag\$/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
