.PHONY: bench-layers3

# the bench at LAYERS = 3, outside CI
bench-layers3:
	tests/layers3/run.sh
