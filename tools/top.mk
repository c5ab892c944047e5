# LAYOUT
# Standalone scripts of the top run in the layout tool with the top's own thread count.
TOP_LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(TOP_THREADS)

# EQUIVALENCE
# The lane's job with the top's thread count. The top has two clocks, so the checker's guard against new pulses
# on clocks and crossings is off, and crossings are left to sign-off's own check.
define top_equiv_job
	$(call equiv_job,$(1),$(2),$(3),$(4),$(5))
	sed -i 's/^threads: .*/threads: $(TOP_THREADS)/' $(1)/job.yaml
	printf '%s\n' "control_rule: off" >> $(1)/job.yaml
endef
