# Partition constraints with one exception that matches nothing
source constraints/carrier_canceller.sdc
set_false_path -from [get_ports no_such_port]
