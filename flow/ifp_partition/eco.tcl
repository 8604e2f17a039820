# scripts run in this order on the routed database, none so far
set eco(scripts) {}
