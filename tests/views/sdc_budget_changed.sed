s/-max 500 \[get_ports {event_valid/-max 600 [get_ports {event_valid/
