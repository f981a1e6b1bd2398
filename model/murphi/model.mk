# Protocol models

MURPHI_BUILD ?= build/murphi

.PHONY: model
model:
	python3 model/murphi/run_models.py --build $(MURPHI_BUILD)
