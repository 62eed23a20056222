# Equivalence checker, and the reference that synthesis writes for it

EQ_EXE ?= eqcheck
EQ_REFERENCE_EXE ?= gatesyn
EQ_JOB_TEMPLATE := $(PROJECT_DIR)/tools/equiv_job.yaml
EQ_THREADS ?= 4
EQ_WALL ?= 600

# $(call equiv_reference,TOP,LIBS,SOURCES,INCLUDE_DIRS,BLACKBOXES,LEFT_OUT,FILE):
# the RTL as one flat module, without the outputs left out, and its findings
# beside it
equiv_reference = $(EQ_REFERENCE_EXE) ref --top $(1) $(addprefix --lib ,$(2)) \
  $(addprefix -I ,$(4)) $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) \
  --ignore-assertions --threads $(EQ_THREADS) --findings $(7).findings -o $(7) $(3)

# $(call equiv_job,TOP,LIBS,CLOCKS,HELD): the job file on standard output.
# The checker refuses paths through links, so the libraries are resolved.
# With several clocks its pulse rule is turned off, because it can't judge
# asynchronous crossings, so glitches and crossings are left to the crossing
# check of sign-off.
equiv_job = libs=; for lib in $(2); do \
    real=$$(readlink -e $$lib) || { echo "no library $$lib" >&2; exit 1; }; \
    libs="$$libs$${libs:+, }'$$real'"; \
  done; \
  clocks=$$(printf "'%s', " $(3) | sed 's/, $$//'); \
  held=$$(printf '%s, ' $(4) | sed 's/=/: /g; s/, $$//'); \
  rule=on; [ $(words $(3)) -gt 1 ] && rule=off; \
  sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$$libs|" -e "s|@CLOCKS@|$$clocks|" \
      -e "s|@CONTROL_RULE@|$$rule|" -e "s|@CONSTANTS@|$$held|" \
      -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" $(EQ_JOB_TEMPLATE)

# $(call equiv_run,LEVEL,DIR): the job in DIR, which must be a real path with
# the inputs in DIR/in. Only exit 0 passes: a real difference can also end
# as 2, no answer.
equiv_run = cd $(2) && start=$$(date +%s); \
  timeout $$(( $(EQ_WALL) + 60 )) $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -m1 -o 'Verdict: .*' run.log | cut -c 10-; \
  case $$status in \
    0) echo "eq $(1): PASS, the netlist equals the RTL ($$seconds s)" ;; \
    1) echo "eq $(1): FAIL, the netlist differs from the RTL ($$seconds s, see $(2)/eqcheck.log)" ;; \
    2) echo "eq $(1): FAIL, no answer ($$seconds s, see $(2)/eqcheck.log)" ;; \
    3) echo "eq $(1): FAIL, the netlist was refused (see $(2)/run.log)" ;; \
    4) echo "eq $(1): FAIL, the job, a library or the reference was refused (see $(2)/run.log)" ;; \
    124) echo "eq $(1): FAIL, the check overran its budget of $(EQ_WALL) s" ;; \
    *) echo "eq $(1): FAIL, the check could not run (exit $$status, see $(2)/run.log)" ;; \
  esac; \
  [ $$status -eq 0 ]
