# Murphi models, run outside CI
.PHONY: model
model:
	$(MAKE) -k -C model/murphi
