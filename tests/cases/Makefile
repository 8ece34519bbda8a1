# Run from the repository root as make -C tests/cases
MODEL = ../../model/pcc_model.py

nearfield.hex: $(MODEL)
	cd ../.. && python3 model/pcc_model.py --write-case tests/cases/nearfield.hex
