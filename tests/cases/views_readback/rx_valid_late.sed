# Bad case: rx_valid may arrive 50 ps later in the plain func SDC than the source allows
/^set_input_delay 650\.0000 .* -max .*\[get_ports {rx_valid}\]$/s/^set_input_delay 650\.0000 /set_input_delay 700.0000 /
