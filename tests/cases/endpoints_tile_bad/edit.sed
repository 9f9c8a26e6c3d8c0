# Drop the output delays of res_data
/^set_output_delay .*res_data/d
