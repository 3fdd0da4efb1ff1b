# Reference model targets

MODEL_BUILD := build/model

.PHONY: model-check model-vectors

# Check the model, then regenerate the directed vectors and compare them with the committed file
model-check:
	python3 model/check_model.py
	mkdir -p $(MODEL_BUILD)
	python3 model/gen_directed.py $(MODEL_BUILD)/directed.vec
	@cmp -s $(MODEL_BUILD)/directed.vec tests/cases/directed.vec || \
	  { echo "tests/cases/directed.vec differs from the generator's output; run make model-vectors"; exit 1; }
	@echo "tests/cases/directed.vec matches the generator"

model-vectors:
	python3 model/gen_directed.py tests/cases/directed.vec
