# Planted-fault check

.PHONY: mutants

mutants:
	python3 tools/mutate.py run --build $(abspath $(or $(BUILD),build))/mutants
