# nothing to change on the routed partition
