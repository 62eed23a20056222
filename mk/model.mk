# Reference models (make ci runs model-reference, model-drift and model-drift-bad)

include $(PROJECT_DIR)/model/Makefile.inc

.PHONY: model
model: model-reference model-drift
