# Murphi models

.PHONY: model
model:
	bash model/murphi/run.sh
