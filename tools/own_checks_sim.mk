# Simulator and layout-tool commands of the own checks (scripts/own_checks.mk),
# each a single shell command

# Scan shift and reset runs: four states, no specify blocks, one thread
# $(call own-sim,FOLDER,TOP,LOG)
own-sim = $(SIM_EXE) sim -f $1/files.f --top $2 --timescale 1ns/1ps -nospecify --threads 1 --build-threads 4 > $3 2>&1

# Workload on a final netlist, with the activity of one window from FROM to
# TO in ps written as SAIF. A run cut at TO by the time-out exits 1, so the
# status file, not the exit code, tells a cut run from a failed one.
# $(call own-sim-activity,FOLDER,NAME,SCOPE,FROM,TO or empty,PLUSARGS)
own-sim-activity = cd $1 && { $(SIM_EXE) sim -f files.f --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify \
  --threads 1 --build-threads 2 $6 --activity $2.saif --activity-scope $3 --activity-from $4 $(if $5,-timeout $5) \
  --status $2.status --status-ended > $2.log 2>&1; status=$$?; ended=$$(sed -n 2p $2.status 2>/dev/null | cut -d' ' -f1); \
  if [ "$$ended" != "$(if $5,timeout,finish)" ] || { [ $$status -ne 0 ] && [ -z "$5" ]; }; then \
  echo "FAIL the $2 run ended as '$$ended' with status $$status (see $1$2.log)"; tail -5 $2.log; exit 1; fi; }

# Timing and power sessions in the layout tool, which reads each level's
# parasitics with read_spef -path many times faster than sta
# $(call own-layout,SETTINGS,SCRIPT,LOG)
own-layout = env $1 $(LAYOUT_EXE) -threads $(THREADS) -no_splash -exit $2 > $3 2>&1
