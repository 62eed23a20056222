# Reference models (make ci runs model-reference, model-drift, model-loss and their bad inputs)

include $(PROJECT_DIR)/model/Makefile.inc

.PHONY: model
model: model-reference model-drift
