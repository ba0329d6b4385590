# ===========================================================================
# ci_tools.mk : reference and equivalence commands of the CI run
# ===========================================================================

EQUIVALENCE_EXE := eqcheck
REFERENCE_EXE   := $(SYNTHESIS_EXE)

# Cells of the slice netlist at the slow corner, as synthesis reads them
EQUIVALENCE_LIBERTY = $(foreach flavour,RVT LVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

comma := ,
empty :=
space := $(empty) $(empty)

# ---------------------------------------------------------------------------
# Scan netlist against the RTL
# ---------------------------------------------------------------------------
# $(call prove_scan_netlist,WORK_DIR,TOP,NETLIST,STAGES,THREADS,RTL_FILES)
#
# The reference and the netlist copy both lose scan_out, and scan_en is
# held at 0, so the chains drop out of the comparison. The checker refuses
# inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs in in/.
define prove_scan_netlist
rm -rf $(1) && mkdir -p $(1)/in
$(REFERENCE_EXE) ref --top $(2) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) \
  --remove-port scan_out -o $(1)/in/reference.v $(6) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
python3 $(ROOT)/scripts/remove_ports.py $(3) $(2) $(1)/in/$(2).v scan_out
cp -r $(4) $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/$(2).v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBERTY)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 900"; \
  echo "threads: $(5)"; \
  echo "report_json: report.json"; \
  echo "log_file: equivalence.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE_EXE) --config job.yaml
endef
