# ======================================================================
# ci.mk                    Checks of every landing
# ======================================================================

CI_OUT := $(BUILD)/ci

# ----------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage at every level
# ----------------------------------------------------------------------

CI_FUNCTION := lock,design,bench,mutants,coverage

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(CI_OUT)/$*.function

ci-function: $(addprefix ci-function-,$(LEVELS))

# ----------------------------------------------------------------------
# Constraints of the levels that CI does not place
# ----------------------------------------------------------------------

$(addprefix ci-early-,ccu_drain skopelos_ccu): ci-early-%: $(BUILD)/%/synth.v
	mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --early $< --out $(CI_OUT)/$*.early

ci-early: ci-early-ccu_drain ci-early-skopelos_ccu

# ----------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------

# The ECO revision's patch must still apply to the base revision's files
ci: ci-function ci-flow ci-early eco-check

.PHONY: ci ci-function ci-early $(addprefix ci-function-,$(LEVELS)) \
        $(addprefix ci-early-,ccu_drain skopelos_ccu)
