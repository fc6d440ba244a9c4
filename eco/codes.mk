# release 1.3, the reserved output codes
# eco/codes.patch holds the RTL, model, case and testbench changes. The tree
# keeps the released sources, and the patch is applied to a copy of them.
CODES_SRC := build/codes/src
CODES_SRC_STAMP := build/codes/stamps/src
CODES_SRC_INPUTS := eco/codes.patch scripts/codes_src.sh \
  $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' 2>/dev/null | LC_ALL=C sort)

# the copy is made again when the patch or a copied file changes, or when it
# is missing; the stamp then holds the hash of the inputs, which later stages
# take as their input
$(eval $(call stamp,build/codes/stamps/src_inputs,$(CODES_SRC_INPUTS),$(CODES_SRC)))
$(CODES_SRC_STAMP): build/codes/stamps/src_inputs $(if $(wildcard $(CODES_SRC)/rtl/slice/quad_out.sv),,FORCE)
	scripts/codes_src.sh $(CODES_SRC)
	cp $< $@

.PHONY: codes-src codes-src-bad-inputs codes-unpatched codes-unpatched-bad-input codes-mutant-proofs \
        codes-mutant-proofs-bad-input codes-mutant-equivalence
codes-src: $(CODES_SRC_STAMP)

# faulty patches: missing, fuzzed, shifted, rejected
codes-src-bad-inputs:
	tests/codes/src_bad_inputs.sh

# the patched testbench and cases on the released RTL, which must fail
codes-unpatched: $(CODES_SRC_STAMP)
	tests/codes/unpatched.sh

# the same on the patched RTL, where the check must fail
codes-unpatched-bad-input: $(CODES_SRC_STAMP)
	tests/codes/unpatched.sh designs/vaslui_slice_codes.json; \
	  code=$$?; echo "exit $$code with the patched RTL in place of the released one, 1 expected"; test $$code -eq 1

# out_pix's own clamp bounds, mutated, against the patched RTL at the
# slice's ports; exit 1 when a signal stays unproven, 2 when the proof does
# not run to its end
CODES_MUTANTS := upper_limit_1022 upper_value_1022 upper_both_1022 \
  $(foreach value,1 2 3,lower_limit_$(value) lower_value_$(value) lower_both_$(value))
CODES_BAD_MUTANT := bad_upper_value_511

codes-mutant-proofs: $(CODES_SRC_STAMP)
	python3 tests/codes/clamp_proof.py $(CODES_MUTANTS)

# the bad input: the upper bound made 511, which changes the output
codes-mutant-proofs-bad-input: $(CODES_SRC_STAMP)
	python3 tests/codes/clamp_proof.py $(CODES_BAD_MUTANT); \
	  code=$$?; echo "exit $$code on the upper bound 1023 made 511, 1 expected"; test $$code -eq 1

# the same mutants, synthesized and given to the equivalence checker against
# the patched RTL (CLAMP_MUTANT=name); it finds the bad input's difference, but
# ends without an answer on the equivalent mutants (runs/codes_mutants.rst)
CODES_EQUIVALENCE := build/codes/equivalence
CLAMP_MUTANT ?= upper_value_1022
codes-mutant-equivalence: $(CODES_SRC_STAMP)
	rm -rf $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)
	mkdir -p $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/synth
	python3 tests/codes/clamp_mutant.py --mutant $(CLAMP_MUTANT) --out $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)
	printf '%s\n' $(call json_files,designs/vaslui_slice_codes.json) > $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/patched.f
	$(call synthesize,vaslui_slice,$(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/synth,$(SLICE_SDC),$(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/files.f,$(MACROS))
	$(RTL_EQUIVALENCE) vaslui_slice $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/check $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/synth/vaslui_slice.v \
	  $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/synth/stages $(CODES_EQUIVALENCE)/$(CLAMP_MUTANT)/patched.f "$(SLICE_LIBERTY)"
RTL_EQUIVALENCE := tools/rtl_equivalence.sh
