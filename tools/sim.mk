# $(call four_state_sim,file list,top,log)
# Every register starts at X. The bench ends with an error on a failed check,
# which the simulator turns into exit 1.
four_state_sim = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify > $(3) 2>&1; \
	status=$$?; tail -25 $(3); exit $$status
