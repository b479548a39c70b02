# Protocol models

BUILD_DIR ?= $(abspath ../build/model)
THREADS ?= 4

model: rumur
	python3 run_models.py --build $(BUILD_DIR) --threads $(THREADS)

# Install the model checker from the Debian package when it is missing
rumur:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

.PHONY: model rumur
