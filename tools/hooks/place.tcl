# Repairs keep the buffers that the ports get, even where the constraints give the ports' outside.
set_opt_config -keep_port_buffers 1
