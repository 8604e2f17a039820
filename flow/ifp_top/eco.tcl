# nothing to change on the routed top
