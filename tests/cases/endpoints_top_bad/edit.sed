# Drop the bound on core_rst_n
/^set_max_delay .*core_rst_n/d
