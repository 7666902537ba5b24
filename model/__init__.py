from .dubhe import Dubhe

__all__ = ["Dubhe"]
