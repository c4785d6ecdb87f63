.PHONY: model model-variants

model:
	sh model/run_models.sh

model-variants:
	sh model/run_models.sh --variants
