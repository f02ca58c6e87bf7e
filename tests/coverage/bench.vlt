`verilator_config

// Count the design only
coverage_off -file "*/tb/*"
coverage_off -file "*/tests/*"
