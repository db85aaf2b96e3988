# Scan shift simulation on the final netlists, which must then fail on a copy with one chain cut

.PHONY: scan
scan:
	bash tests/scan/run.sh
	bash tests/scan/run.sh --broken; test $$? -eq 1
