.PHONY: cases check-cases

cases:
	python3 model/gen_cases.py --out tests/cases

# Other files in tests/cases are not the generator's, so only .stim and .exp are compared.
check-cases:
	python3 model/test_model.py
	rm -rf build/model/cases
	python3 model/gen_cases.py --out build/model/cases
	for file in build/model/cases/*.stim build/model/cases/*.exp; do \
	  cmp tests/cases/$$(basename $$file) $$file || exit 1; \
	done
	for file in tests/cases/*.stim tests/cases/*.exp; do \
	  test -f build/model/cases/$$(basename $$file) || { echo "$$file is not generated"; exit 1; }; \
	done
