# Commands of the tools that the flow runs. Every other file names only the
# stage (synthesis, the layout tool, the viewer).

SYNTH_VERSION_CMD = gatesyn --version
PNR_VERSION_CMD   = laypnr -version

# Each level runs on its own CPU set, so the two levels can run side by side.
CPUS_sme_partition ?= 0-7
CPUS_sme_slice     ?= 7-14
THREADS            ?= 8

# synthesis: gatesyn reads its settings from the environment
SYNTH_RUN = taskset -c $(CPUS_$(1)) gatesyn tools/synth.tcl

# layout: laypnr takes OpenROAD scripts; the hooks file adds its own settings
PNR_RUN = taskset -c $(CPUS_$(1)) laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS ?= tools/pnr_hooks.tcl

# pictures and DEF reading stay with OpenROAD itself
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

SIGNOFF_RUN = taskset -c $(CPUS_$(1)) signoff
