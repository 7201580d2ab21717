# Deliberate fault for routing_layers: signal routing allowed up to M6
[ord::get_db_block] setMaxRoutingLayer [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
