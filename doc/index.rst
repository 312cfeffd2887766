Nosaxa-IBA
==========

Nosaxa-IBA is the per-VF ingress bandwidth arbiter of a multi-host DPU, a
flat ASAP7 block at 1.11 GHz with four shards and 36 SRAM macros.

* `Specification <specification.rst>`_
* `Interface <interface.rst>`_
* `Integration notes <integration.rst>`_
* `Design review <design_review.rst>`_
