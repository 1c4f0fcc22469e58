# Protocol models, run outside CI
.PHONY: model
model:
	sh model/run_models.sh
