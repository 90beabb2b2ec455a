model/tsch_ref_model.sv
tb/tsch_tb_pkg.sv
tb/tsch_port_agent.sv
tb/tsch_ring_host.sv
tb/tsch_bound_checks.sv
tb/tsch_model_tb.sv
