.PHONY: model-planted

# Copies of the reference model without the split wait, and on each the model's unit tests must fail: every
# backhaul head due as soon as it is valid, and the logged BACKHAUL_SPLIT_WAIT ignored for the reset value. The
# unchanged copy must pass first, so a failure comes from the planted line and not from the copy.
MODEL_PLANTED     := now wait
MODEL_PLANT_now   := s/due = age >= 0 and age % DUE_MODULO >= wait/due = True/
MODEL_PLANT_wait  := s/wait = self.wait(cycle - 1)$$/wait = SPLIT_WAIT/
MODEL_PATH         = $(abspath $(BUILD))/model_planted/$(1):$(CURDIR)/tb:$(CURDIR)/scripts

model-planted: $(addprefix model-planted-,$(MODEL_PLANTED))

$(addprefix model-planted-,$(MODEL_PLANTED)): model-planted-%:
	mkdir -p $(BUILD)/model_planted/good_$* $(BUILD)/model_planted/$*
	cp tb/ref_model.py $(BUILD)/model_planted/good_$*/ref_model.py
	sed "$(MODEL_PLANT_$*)" tb/ref_model.py > $(BUILD)/model_planted/$*/ref_model.py
	! cmp -s tb/ref_model.py $(BUILD)/model_planted/$*/ref_model.py
	cd $(BUILD) && PYTHONPATH=$(call MODEL_PATH,good_$*) $(TB_PYTHON) -m unittest -q test_ref_model \
	  > model_planted/good_$*.log 2>&1 || { tail -20 model_planted/good_$*.log; exit 1; }
	cd $(BUILD) && PYTHONPATH=$(call MODEL_PATH,$*) $(TB_PYTHON) -m unittest -q test_ref_model \
	  > model_planted/$*.log 2>&1; tail -1 model_planted/$*.log
	grep -Eqx 'FAILED \(failures=[0-9]+\)' $(BUILD)/model_planted/$*.log
	@echo "the model's unit tests rejected the planted copy $*"
