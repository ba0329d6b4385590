# ===========================================================================
# alarm_eco.mk : equivalence check of the alarm ECO netlist
# ===========================================================================

# Cells of the top netlist at the slow corner: both flavours, the top's two
# memories and the slice's timing view, which stands for the slice in the
# reference as it did in synthesis
ALARM_EQUIVALENCE_LIBERTY = $(foreach flavour,RVT LVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(SLICE_LIB)

# ---------------------------------------------------------------------------
# Routed top against the patched RTL
# ---------------------------------------------------------------------------
# $(call alarm_job,FILE,GOLDEN,CANDIDATE,THREADS,KEYS): the job file of one
# proof of the top, with scan_en held at 0. The two clocks are unrelated,
# so the checker's control rule is off, which leaves glitches and
# crossings unchecked.
define alarm_job
{ echo "input_paths:"; \
  echo "  - $(2)"; \
  echo "  - $(3)"; \
  echo "verilog_design1_top: 'orthosie'"; \
  echo "verilog_design2_top: 'orthosie'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(ALARM_EQUIVALENCE_LIBERTY)))]"; \
  echo "clock: ['core_clk', 'cube_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(4)"; \
  $(5) } > $(1)
endef

# $(call prove_alarm_netlist,WORK_DIR,SYNTH_NETLIST,NETLIST,STAGES,THREADS,RTL_FILES)
#
# The proof goes in two steps. The routed netlist is proved against the
# resynthesized one register by register, since the ECO kept every
# register's name, and the resynthesized netlist against the RTL through
# the synthesis stages, as prove_scan_netlist (ci_tools.mk) does. Both
# netlists and the reference lose scan_out.
define prove_alarm_netlist
rm -rf $(1) && mkdir -p $(1)/synthesis/in $(1)/layout/in
python3 $(ROOT)/scripts/remove_ports.py $(2) orthosie $(1)/layout/in/synthesized.v scan_out
python3 $(ROOT)/scripts/remove_ports.py $(3) orthosie $(1)/layout/in/routed.v scan_out
$(call alarm_job,$(1)/layout/job.yaml,['in/synthesized.v'],['in/routed.v'],$(5), \
  echo "registers: paired"; echo "mode: strict"; echo "report_json: report.json"; echo "log_file: equivalence.log";)
cd $$(realpath $(1)/layout) && $(EQUIVALENCE_EXE) --config job.yaml
cd $(ROOT) && $(REFERENCE_EXE) ref --top orthosie $(foreach lib,$(ALARM_EQUIVALENCE_LIBERTY),--lib $(lib)) \
  --remove-port scan_out -o $(1)/synthesis/in/reference.v $(6) > $(1)/synthesis/reference.log 2>&1 \
  || { tail -20 $(1)/synthesis/reference.log; exit 1; }
python3 $(ROOT)/scripts/remove_ports.py $(2) orthosie $(1)/synthesis/in/orthosie.v scan_out
cp -r $(4) $(1)/synthesis/in/stages
$(call alarm_job,$(1)/synthesis/job.yaml,['in/reference.v'$(comma) 'in/reference.v.boxes'],['in/orthosie.v'$(comma) 'in/reference.v.boxes'],$(5), \
  echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['in/stages']"; \
  echo "report_json: report.json"; echo "log_file: equivalence.log";)
cd $$(realpath $(1)/synthesis) && $(EQUIVALENCE_EXE) --config job.yaml
endef
